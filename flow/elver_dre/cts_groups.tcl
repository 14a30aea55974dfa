# Top clock trees, second half: balance the trunk's groups, hang the macros and lanes, repair
#
# Sourced by cts.tcl once the leaf trees stand. Everything is found again in the database by
# name, so that this half can also run on a database saved after the tree builder.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_net [$block findNet clk_core_int]

# Instance centre in um
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Registers' clock pins below a net, through buffers
proc registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master_name]} {
        lappend found [get_pins "[$inst getName]/CLK"]
      }
    }
  }
  return $found
}

# Nets below a net, through buffers, that clock at least one register
proc leaf_nets_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master_name]} {
        set clocks_register 1
      }
    }
    if {$clocks_register} {
      lappend found $net
    }
  }
  return $found
}

# The leaf roots, the clock gates on the trunk, the lanes and the macros still to hang
set leaf_roots {}
set gate_roots {}
set lane_pins {}
set macro_pins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match clk_leaf_root_* [$inst getName]]} {
    lappend leaf_roots $inst
  } elseif {[string match clk_gate_root_* [$inst getName]]} {
    lappend gate_roots $inst
  } elseif {$master_name eq "vault_lane"} {
    set iterm [$inst findITerm clk_core]
    if {[$iterm getNet] eq "NULL"} {
      lappend lane_pins $iterm
    }
  } elseif {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] eq "clk"} {
        lappend macro_pins $iterm
      }
    }
  }
}
if {[llength $leaf_roots] != 8 || [llength $lane_pins] != 8} {
  error "expected 8 leaf roots and 8 lanes off the tree, found [llength $leaf_roots] and [llength $lane_pins]"
}
puts "Groups: [llength $leaf_roots] ungated leaf trees, [llength $gate_roots] clock gate clusters; [llength $macro_pins] macros to hang"

# Hang each macro on the nearest leaf net
foreach iterm $macro_pins {
  lassign [centre [$iterm getInst]] pin_x pin_y
  set nearest ""
  foreach root $leaf_roots {
    foreach leaf [leaf_nets_below [[$root findITerm Y] getNet]] {
      lassign [centre [[$leaf getFirstOutput] getInst]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
  }
  $iterm connect $nearest
  puts [format "Hung %s on %s, %.1f um from its driver" [[$iterm getInst] getName] [$nearest getName] $best]
}

# Read the constraints again against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean clock arrival of some clock pins at a corner, in ps
# The arrival paths exist only after a timing update, which the slack query forces.
proc mean_arrival {pins {corner SS}} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + 1e12 * [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Put a buffer ahead of one input pin, beside it
set delay_count 0
proc delay_ahead {iterm master} {
  global block delay_count
  set name clk_balance_$delay_count
  incr delay_count
  set net [$iterm getNet]
  set box [[$iterm getInst] getBBox]
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $iterm connect $new_net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Registers' clock pins behind the clock gates below a net, through the buffers of the gate
# root's own tree
proc gated_registers_below {root_net} {
  set found {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match ICG* $master_name]} {
        set found [concat $found [registers_below [[$inst findITerm GCLK] getNet]]]
      }
    }
  }
  if {[llength $found] == 0} {
    error "no gated register below [$root_net getName]"
  }
  return $found
}

# Groups: each tap's ungated registers, behind its leaf root, and each FIFO's gated registers,
# behind its gate root. A group's root pin, the buffer's input, is where delay goes.
set groups {}
foreach root $leaf_roots {
  dict set groups [$root getName] [list [$root findITerm A] [registers_below [[$root findITerm Y] getNet]]]
}
foreach root $gate_roots {
  dict set groups [$root getName] [list [$root findITerm A] [gated_registers_below [[$root findITerm Y] getNet]]]
}
# Each group's mean arrival at a corner on placement estimates, plus its global-route offset at
# that corner once measured
set route_offsets {SS {} FF {}}
proc group_means {{corner SS}} {
  global groups route_offsets
  set means {}
  dict for {name group} $groups {
    set offset 0.0
    if {[dict exists $route_offsets $corner $name]} {
      set offset [dict get $route_offsets $corner $name]
    }
    dict set means $name [expr {[mean_arrival [lindex $group 1] $corner] + $offset}]
  }
  return $means
}

# Each group's mean of its SS and FF arrivals, which the balance evens out
# Balanced at SS alone, the groups whose trunk branches are long wires ran later at FF than those
# whose delay is mostly buffers: on run r31's first route, the groups' FF arrivals less 0.69 times
# their SS arrivals spread over 31 ps, the leaf roots 4 to 7 the latest, and the change after
# routing found -107.3 ps of hold at FF on 1,368 endpoints. The mean of the two corners splits
# that between setup at SS and hold at FF.
proc group_blends {} {
  set slow [group_means SS]
  set fast [group_means FF]
  set blends {}
  dict for {name mean} $slow {
    dict set blends $name [expr {($mean + [dict get $fast $name]) / 2.0}]
  }
  return $blends
}

# Hang the lanes on the trunk before the groups are balanced, so that the balance counts
# their load: hung after it, two lanes slowed their trunk branch and came 45 ps late (run r17)
set lane_clock_pins {}
foreach iterm $lane_pins {
  lappend lane_clock_pins $iterm $core_net
}
source [file join $flow_dir scripts lane_taps.tcl]

# Global-route offset of each group
# On placement estimates the groups stood within 20 ps of each other at SS; routed globally, the
# same tree spread them over 96 ps (606.0 to 702.5 ps), as the router gave some trunk and leaf
# nets far more wire than the estimate, and the hold misses at FF ran between the early and the
# late groups (run r22). So the tree is routed globally once here, with the global-route stage's
# layer reserves, and each group's mean is then taken as its placement estimate plus the
# difference that the route made. The delay buffers stand beside each group's root pin, on short
# nets, where the placement estimate holds.
# Legalize first: the tree builder's buffers, the far registers' feeds, the gate roots moved to
# their gates and the lanes' clock root buffers still overlap other cells here. Routed on that
# placement, run r30's measuring route had overflow along x 389 um, removed it in 10 extra
# iterations, and put leaf roots 4 and 5 +130.8 and +119.4 ps after their placement estimates;
# the balance then left them short, and their registers read about 60 ps ahead of the other groups
# on the extracted route (skew 169.3 ps through the lanes). The same route on run r30's
# legalized tree (its clock-tree stage's database) read every group's mean within -27.1 to +7.4 ps
# of its extracted mean, and leaf roots 4 and 5 12 ps early (scratch sessions on run r30's tree
# and its extraction).
detailed_placement
estimate_parasitics -placement
set placed_means [group_means SS]
set placed_fast [group_means FF]
# The lanes' clock pins, measured the same way for the balance stage
proc lane_pin_arrivals {corner} {
  global lane_pins
  sta::worst_slack_cmd max
  set arrivals {}
  foreach iterm $lane_pins {
    set lane [[$iterm getInst] getName]
    dict set arrivals $lane [expr {1e12 * [dict get [::clock_arrival::at_vertex [lindex [[get_pins $lane/clk_core] vertices] 0] rise] clk_core $corner]}]
  }
  return $arrivals
}
set placed_lanes [dict create SS [lane_pin_arrivals SS] FF [lane_pin_arrivals FF]]
# Reserves: a tenth of M4 to M7 (the global-route stage's, flow/elver_dre/grt.tcl)
# With a quarter of M4 to M7 held back, as on the lane, the spine's horizontal layers ran short
# once the tree stood: on run r28's placement this route overflowed at the lanes' corners by the
# spine, ran up to 50 extra iterations (13 to 40 minutes), pushed M3 demand from 401,839 to
# 607,562 and came out with every group 67 to 750 ps later than its placement estimate, gate
# roots 0 and 4 by the central channel the latest (run r28; run r29's first attempt, with the
# channels empty, still +69 to +545 ps after 39 iterations). The same database routed with a tenth
# held back on M4 to M7 took 84 s without overflow, and its groups came -18 to +68 ps from their
# estimates (run r29's scratch sessions; with M2 and M3 at 0.35 and 0.25 as well, -37 to +3 ps).
set_global_routing_layer_adjustment $min_layer-$max_layer 0.10
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
# The measuring route may end with overflow: it only measures the tree's wires, and the
# global-route stage judges congestion.
set report_dir [file join $build_dir reports]
file mkdir $report_dir
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file [file join $report_dir 5_cts_congestion.rpt]
estimate_parasitics -global_routing
set routed_means [group_means SS]
set routed_fast [group_means FF]
set routed_lanes [dict create SS [lane_pin_arrivals SS] FF [lane_pin_arrivals FF]]
estimate_parasitics -placement
dict for {name mean} $placed_means {
  dict set route_offsets SS $name [expr {[dict get $routed_means $name] - $mean}]
  dict set route_offsets FF $name [expr {[dict get $routed_fast $name] - [dict get $placed_fast $name]}]
  puts [format "  %-24s %7.1f / %7.1f ps placed at SS / FF, %7.1f / %7.1f ps routed, offset %+.1f / %+.1f ps" \
    $name $mean [dict get $placed_fast $name] [dict get $routed_means $name] [dict get $routed_fast $name] \
    [dict get $route_offsets SS $name] [dict get $route_offsets FF $name]]
}
# The offsets go to the balance stage, which aims the lanes at the top's boundary registers
set offsets_file [open [file join $build_dir 5_cts.offsets] w]
puts $offsets_file "# Global-route offsets of the clock-tree stage's measuring route, ps (routed less placed)"
dict for {name mean} $placed_means {
  puts $offsets_file [format "group %s %.2f %.2f" $name [dict get $route_offsets SS $name] [dict get $route_offsets FF $name]]
}
foreach iterm $lane_pins {
  set lane [[$iterm getInst] getName]
  set lane_offsets {}
  foreach corner {SS FF} {
    lappend lane_offsets [expr {[dict get $routed_lanes $corner $lane] - [dict get $placed_lanes $corner $lane]}]
  }
  puts $offsets_file [format "lane %s %.2f %.2f" $lane {*}$lane_offsets]
  puts [format "  %-24s lane clock pin offset %+.1f / %+.1f ps at SS / FF" $lane {*}$lane_offsets]
}
close $offsets_file

set means [group_blends]
set target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "Groups before balance: %.1f to %.1f ps, mean of SS and FF" [tcl::mathfunc::min {*}[dict values $means]] $target]
# A lane that no trunk net reaches in time needs the groups at least its core edge after them,
# which the balance stage cannot bring forward. The floor is taken from the lanes' clock pins on
# the measuring route, plus the lane's core-edge time at each corner (its views' arrival files)
# and a margin. Taken from the placement model of the lane's landing instead, lanes 3 and 7 read
# 66.5 ps late at SS, while the route put their pins 48.3 ps earlier than their placement
# estimates, and the groups aimed at 558.5 ps (mean of SS and FF), about 65 ps of insertion more
# than the lanes need (run r32's first start). Added to the latest routed mean, the lateness
# counted twice (run r30: 743.0 ps at SS where 681.5 would have served).
set lane_edges {}
foreach corner {SS FF} {
  set arrival_file [open [file join [file dirname $build_dir] vault_lane vault_lane_$corner.arrival]]
  foreach line [split [read $arrival_file] "\n"] {
    if {[regexp {^edge_mean ([-0-9.]+)$} $line -> edge]} {
      dict set lane_edges $corner $edge
    }
  }
  close $arrival_file
  if {![dict exists $lane_edges $corner]} {
    error "no edge_mean in the lane's $corner arrival file"
  }
}
set lane_margin 10.0
set lane_mark 0.0
foreach iterm $lane_pins {
  set lane [[$iterm getInst] getName]
  set edge_time [expr {([dict get $routed_lanes SS $lane] + [dict get $lane_edges SS] \
    + [dict get $routed_lanes FF $lane] + [dict get $lane_edges FF]) / 2.0}]
  puts [format "  %-24s core edge on the route at %.1f / %.1f ps at SS / FF, mean %.1f ps" $lane \
    [expr {[dict get $routed_lanes SS $lane] + [dict get $lane_edges SS]}] \
    [expr {[dict get $routed_lanes FF $lane] + [dict get $lane_edges FF]}] $edge_time]
  set lane_mark [expr {max($lane_mark, $edge_time + $lane_margin)}]
}
if {$lane_mark > $target} {
  set target $lane_mark
  puts [format "Groups aim at %.1f ps (mean of SS and FF), %.1f ps after the latest lane's core edge on the route" $target $lane_margin]
}
proc print_groups {} {
  global groups
  set slow [group_means SS]
  set fast [group_means FF]
  dict for {name mean} $slow {
    puts [format "  %-24s %7.1f ps at SS, %7.1f ps at FF, mean %7.1f ps, %d registers" $name $mean [dict get $fast $name] \
      [expr {($mean + [dict get $fast $name]) / 2.0}] [llength [lindex [dict get $groups $name] 1]]]
  }
}
print_groups

# Delay of each buffer size ahead of a group root, measured on the earliest group
set delay_masters {}
foreach name {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} {
  lappend delay_masters [$db findMaster $name]
}
set earliest ""
dict for {name mean} $means {
  if {$earliest eq "" || $mean < [dict get $means $earliest]} {
    set earliest $name
  }
}
lassign [dict get $groups $earliest] root_pin pins
set buffer [delay_ahead $root_pin [lindex $delay_masters 0]]
set delays {}
foreach master $delay_masters {
  $buffer swapMaster $master
  estimate_parasitics -placement
  dict set delays $master [expr {[dict get [group_blends] $earliest] - [dict get $means $earliest]}]
  puts [format "  %s ahead of %s: %.1f ps, mean of SS and FF" [$master getName] $earliest [dict get $delays $master]]
}
set smallest [tcl::mathfunc::min {*}[dict values $delays]]
set trial_master ""
dict for {master delay} $delays {
  if {$delay == $smallest} {
    set trial_master $master
  }
}
$buffer swapMaster $trial_master
estimate_parasitics -placement
set means [group_blends]

# Fill each group's shortfall with buffers, largest first, in rounds until none is added (at
# most four)
set tolerance 6.0
for {set round 1} {$round <= 4} {incr round} {
  set added 0
  dict for {name group} $groups {
    set shortfall [expr {$target - [dict get $means $name]}]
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
      delay_ahead [lindex $group 0] $chosen
      incr added
      set shortfall [expr {$shortfall - [dict get $delays $chosen]}]
    }
  }
  estimate_parasitics -placement
  set means [group_blends]
  puts [format "Groups after round %d: %.1f to %.1f ps, mean of SS and FF, %d buffers added" $round \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $added]
  if {$added == 0} {
    break
  }
}
print_groups

# Repair setup only
# Hold waits for the balance stage: with the lanes still early here, the first run repaired
# 12,141 hold misses, mostly on the lanes' core edges, with 14,219 buffers that the balance
# then made needless (run r17).
repair_timing -setup -verbose

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

write_stage 5_cts

# Report setup at SS and hold at SS and FF per path group
estimate_parasitics -placement
set report_dir [file join $build_dir reports]
file mkdir $report_dir
write_slack_summary [file join $report_dir 5_cts_setup_SS.txt] max SS
write_slack_summary [file join $report_dir 5_cts_hold_SS.txt] min SS
write_slack_summary [file join $report_dir 5_cts_hold_FF.txt] min FF
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded \
  > [file join $report_dir 5_cts_setup_paths.txt]
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded \
  > [file join $report_dir 5_cts_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir 5_cts_drv.txt]
report_design_area
