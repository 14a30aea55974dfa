# Boundary balance of the top's clock tree

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] edge.tcl]

read_db [file join $build_dir 5_cts.odb]
read_kit_corners {SS FF}
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $platform_dir/setRC.tcl
# Clock wires on M3, as the tree stage estimated them (flow/elver_dre/cts.tcl says why)
set_wire_rc -clock -layer M3
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Core-edge arrival of the lane's registers after its clock pin at SS and FF, from the lane's
# routed views
set lane_dir [file join [file dirname $build_dir] vault_lane]
set lane_edge {}
foreach corner {SS FF} {
  set arrival_file [open [file join $lane_dir vault_lane_$corner.arrival]]
  foreach line [split [read $arrival_file] "\n"] {
    if {[regexp {^edge_mean ([-0-9.]+)$} $line -> edge]} {
      dict set lane_edge $corner $edge
    }
  }
  close $arrival_file
  if {![dict exists $lane_edge $corner]} {
    error "no edge_mean in the lane's $corner arrival file"
  }
}

# Global-route offsets of the clock-tree stage's measuring route: each group's and each lane clock
# pin's routed arrival less its placement estimate, at SS and FF
# On placement estimates alone the lanes' core edges stood -4.3 to +1.1 ps from the top's boundary
# registers at SS, and extracted -20.8 to +37.4 ps (run r31): the clock-tree stage balances the
# groups on their routed means, so a group that the route makes late has a placement estimate that
# much early, and a lane aimed at that estimate came early by as much.
set route_offsets {SS {} FF {}}
set lane_pin_offsets {SS {} FF {}}
set offsets_file [open [file join $build_dir 5_cts.offsets]]
foreach line [split [read $offsets_file] "\n"] {
  if {[regexp {^(group|lane) (\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> kind name slow fast]} {
    if {$kind eq "group"} {
      dict set route_offsets SS $name $slow
      dict set route_offsets FF $name $fast
    } else {
      dict set lane_pin_offsets SS $name $slow
      dict set lane_pin_offsets FF $name $fast
    }
  } elseif {$line ne "" && ![string match "#*" $line]} {
    error "unparsed line in 5_cts.offsets: $line"
  }
}
close $offsets_file
if {[dict size [dict get $route_offsets SS]] != 16 || [dict size [dict get $lane_pin_offsets SS]] != 8} {
  error "5_cts.offsets holds [dict size [dict get $route_offsets SS]] groups and [dict size [dict get $lane_pin_offsets SS]] lanes, not 16 and 8"
}

# The group root above a register's clock pin, through the tree's buffers and clock gates
proc group_of {register} {
  set net [[$register findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^clk_(leaf|gate)_root_[0-9]+$} [$inst getName]]} {
      return [$inst getName]
    }
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Mean clock arrival of some register clock pins at a corner, each with its group's route offset,
# in ps; pins is a list of pin and group pairs
# The arrival paths exist only after a timing update, which the slack query forces.
proc mean_arrival {pins corner} {
  global route_offsets
  sta::worst_slack_cmd max
  set total 0.0
  foreach {pin group} $pins {
    set offset 0.0
    if {$group ne ""} {
      set offset [dict get $route_offsets $corner $group]
    }
    set total [expr {$total + $offset + 1e12 * [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core $corner]}]
  }
  return [expr {$total / ([llength $pins] / 2)}]
}

# Top registers at each lane's core edge
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vault_lane"} {
    continue
  }
  set registers {}
  foreach iterm [$inst getITerms] {
    if {[is_core_edge_pin [[$iterm getMTerm] getName]]} {
      foreach register [edge_registers [$iterm getNet] 4 [$iterm isOutputSignal]] {
        dict set registers [$register getName] [list [get_pins "[$register getName]/CLK"] [group_of $register]]
      }
    }
  }
  set pairs [concat {*}[dict values $registers]]
  set unplaced 0
  foreach {pin group} $pairs {
    if {$group eq ""} {
      incr unplaced
    }
  }
  puts [format "%s: %d boundary registers, %d under no group root (no route offset)" [$inst getName] [dict size $registers] $unplaced]
  dict set lanes [$inst getName] $pairs
}

# Delay each lane's clock pin until its core-edge registers meet the top's
# A lane whose core edge runs early gets buffers in front of its pin. The delay of each size is
# measured once, in front of the earliest lane's pin, and each lane's shortfall is then filled
# from that table, largest first, in rounds with one timing update each: a timing update for
# each trial took two to three minutes a buffer (run r17). A lane that runs late is left as it
# is and shows in the clock report.
set delay_masters {}
foreach name {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} {
  lappend delay_masters [[ord::get_db] findMaster $name]
}
set tolerance 4.0

# Arrival at a lane's clock pin at a corner with its route offset, in ps
proc lane_pin_time {lane corner} {
  global lane_pin_offsets
  return [expr {[dict get $lane_pin_offsets $corner $lane] \
    + 1e12 * [dict get [::clock_arrival::at_vertex [lindex [[get_pins $lane/clk_core] vertices] 0] rise] clk_core $corner]}]
}

# Core edge of each lane less the top's boundary registers, in ps: the mean of SS and FF
# Balanced at SS alone, the top's boundary registers ran 26.8 to 48.0 ps after the lanes' core
# edges at FF (run r31, extracted): the lane's own tree is buffers, which speed up more at FF than
# the top's trunk wires. The mean of the two corners splits that between the corners.
proc edge_offsets {} {
  global lanes lane_edge
  set offsets {}
  dict for {lane registers} $lanes {
    set corner_offsets {}
    set text {}
    foreach corner {SS FF} {
      set top_edge [mean_arrival $registers $corner]
      set pin_time [lane_pin_time $lane $corner]
      set offset [expr {$pin_time + [dict get $lane_edge $corner] - $top_edge}]
      lappend corner_offsets $offset
      append text [format ", %s: top %.1f ps, pin %.1f ps, core edge %+.1f ps" $corner $top_edge $pin_time $offset]
    }
    dict set offsets $lane [expr {([lindex $corner_offsets 0] + [lindex $corner_offsets 1]) / 2.0}]
    puts [format "%s: %d top registers%s, mean %+.1f ps" $lane [expr {[llength $registers] / 2}] $text [dict get $offsets $lane]]
  }
  return $offsets
}

# Put one buffer beside a lane's pin, between the tree and the lane
set delay_count 0
proc delay_lane {lane master} {
  global block delay_count
  set iterm [[$block findInst $lane] findITerm clk_core]
  set box [$iterm getBBox]
  set buffer [odb::dbInst_create $block $master "${lane}_clock_delay_$delay_count"]
  set net [odb::dbNet_create $block "${lane}_clock_$delay_count"]
  incr delay_count
  $net setSigType CLOCK
  set tree_net [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set offsets [edge_offsets]
set earliest ""
dict for {lane offset} $offsets {
  if {$earliest eq "" || $offset < [dict get $offsets $earliest]} {
    set earliest $lane
  }
}
set delays {}
if {[dict get $offsets $earliest] < -$tolerance} {
  sta::worst_slack_cmd max
  set before [expr {([lane_pin_time $earliest SS] + [lane_pin_time $earliest FF]) / 2.0}]
  set buffer [delay_lane $earliest [lindex $delay_masters 0]]
  foreach master $delay_masters {
    $buffer swapMaster $master
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set after [expr {([lane_pin_time $earliest SS] + [lane_pin_time $earliest FF]) / 2.0}]
    dict set delays $master [expr {$after - $before}]
    puts [format "  %s ahead of %s: %.1f ps, mean of SS and FF" [$master getName] $earliest [dict get $delays $master]]
  }
  # Keep the trial buffer at the size that fits the earliest lane's shortfall best
  set shortfall [expr {-[dict get $offsets $earliest]}]
  set kept ""
  dict for {master delay} $delays {
    if {$delay <= $shortfall + $tolerance && ($kept eq "" || $delay > [dict get $delays $kept])} {
      set kept $master
    }
  }
  if {$kept eq ""} {
    set kept [lindex $delay_masters 0]
  }
  $buffer swapMaster $kept
  estimate_parasitics -placement
  # Each round fills what the one before left: the table, taken at one lane, read 15 to 27 ps a
  # buffer, and two rounds left two lanes 29 and 33 ps short (run r18). Rounds stop once every
  # lane is within the tolerance, or after six.
  for {set round 1} {$round <= 6} {incr round} {
    set offsets [edge_offsets]
    set added 0
    dict for {lane offset} $offsets {
      set shortfall [expr {-$offset}]
      while {$shortfall > $tolerance} {
        set chosen ""
        dict for {master delay} $delays {
          if {$delay <= $shortfall + $tolerance && ($chosen eq "" || $delay > [dict get $delays $chosen])} {
            set chosen $master
          }
        }
        if {$chosen eq ""} {
          break
        }
        delay_lane $lane $chosen
        incr added
        set shortfall [expr {$shortfall - [dict get $delays $chosen]}]
      }
    }
    estimate_parasitics -placement
    puts "Round $round: $added lane delay buffers"
    if {$added == 0} {
      break
    }
  }
}
set offsets [edge_offsets]

# Repair hold on the balanced tree, then legalize
flow_hold_exceptions
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

write_stage 5_balance

# Report setup at SS and hold at SS and FF per path group
estimate_parasitics -placement
set report_dir [file join $build_dir reports]
write_slack_summary [file join $report_dir 5_balance_setup_SS.txt] max SS
write_slack_summary [file join $report_dir 5_balance_hold_SS.txt] min SS
write_slack_summary [file join $report_dir 5_balance_hold_FF.txt] min FF
