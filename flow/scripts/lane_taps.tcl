# Lane clock pins on the top's tree

# Nets of a clock tree below a root, through its buffers
proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

# SS clock arrival at a pin in ps, after a timing update
proc arrival_ps {pin} {
  return [expr {1e12 * [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core SS]}]
}

# Hang each lane's clock pin on a trunk net that reaches it early
# A lane's core-edge registers sit a known time behind its pin (from its views), so the pin takes
# a net that arrives before the top's registers less that time. The balance stage then delays
# each pin until its core edge meets the top's boundary registers.
set arrival_file [open [file join [file dirname $build_dir] vault_lane vault_lane_SS.arrival]]
set lane_edge ""
foreach line [split [read $arrival_file] "\n"] {
  regexp {^edge_mean ([-0-9.]+)$} $line -> lane_edge
}
close $arrival_file
if {$lane_edge eq ""} {
  error "no edge_mean in the lane's SS arrival file"
}
# Trunk nets within reach of a lane's pin, each with the pin's landing time at SS
# The pin lands after its net's driver by its own buffer and the wire to it: 33 to 43 ps at 34 to
# 44 um and 70 ps at 101 um at SS (run r18), about 15 ps and 0.55 ps an um. Aimed at the driver's
# own arrival, two lanes landed 48 and 50 ps late, which no delay buffer can undo. The model holds
# for a wire of up to about 100 um; a net 405 um away was taken once (run r19, first attempt), so
# nets further than 150 um are never taken.
proc lane_candidates {iterm root} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set found {}
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_trunk_* [[$driver getInst] getName]]} {
      continue
    }
    set driver_box [[$driver getInst] getBBox]
    set distance [expr {(abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $pin_x) \
      + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $pin_y)) / double($dbu)}]
    if {$distance > 150.0} {
      continue
    }
    set time [arrival_ps [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    lappend found [list $net $time $distance [expr {$time + 15.0 + 0.55 * $distance}]]
  }
  if {[llength $found] == 0} {
    error "no trunk net within 150 um of [[$iterm getInst] getName]"
  }
  return $found
}

# The pins' mark: the groups' latest mean less the core-edge time, or, where a lane's pin can land
# no earlier than that, the latest such lane's earliest landing, since the groups are later
# balanced to that lane; 20 ps earlier in both cases, so that a landing later than its model can
# still be met. Aimed at the groups' latest mean alone (run r35), lanes 3 and 7 could not land in
# time and set the groups' aim 45 ps later, while the other lanes took the nearest net that was
# early enough, down to 118.6 ps at SS, and needed up to 25 delay buffers each. Such a chain is
# all cell delay and speeds up more at FF than the top's trunk wires: those lanes' core edges
# stood +27.7 to +43.5 ps ahead of the top's boundary registers at FF, against -0.5 ps for the
# two lanes with no chain.
set candidates {}
set late_floor ""
sta::worst_slack_cmd max
foreach {iterm root} $lane_clock_pins {
  set found [lane_candidates $iterm $root]
  dict set candidates [[$iterm getInst] getName] $found
  set earliest [tcl::mathfunc::min {*}[lmap candidate $found {lindex $candidate 3}]]
  if {$late_floor eq "" || $earliest > $late_floor} {
    set late_floor $earliest
  }
}
set group_mark [expr {[tcl::mathfunc::max {*}[dict values [group_means]]] - $lane_edge}]
set target [expr {max($group_mark, $late_floor) - 20.0}]
puts [format "Lane clock pins aim at %.1f ps at SS: the groups' latest mean less the core edge %.1f ps, the latest lane's earliest landing %.1f ps, less 20 ps" \
  $target $group_mark $late_floor]

# Each lane takes the net that lands latest by the mark within 110 um, the nearer of two equal, so
# that its delay chain stays short; with none there, the nearest net by the mark within 150 um;
# with none by the mark, the nearest of the nets that land within 5 ps of its earliest landing
# (a long wire to a far net slowed that trunk branch by 130 ps at SS, run r17).
foreach {iterm root} $lane_clock_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set found [dict get $candidates [[$iterm getInst] getName]]
  set chosen ""
  foreach candidate $found {
    lassign $candidate net time distance landing
    if {$landing > $target || $distance > 110.0} {
      continue
    }
    if {$chosen eq "" || $landing > $chosen_landing + 0.5
        || (abs($landing - $chosen_landing) <= 0.5 && $distance < $best)} {
      lassign $candidate chosen chosen_time best chosen_landing
    }
  }
  if {$chosen eq ""} {
    foreach candidate $found {
      lassign $candidate net time distance landing
      if {$landing <= $target && ($chosen eq "" || $distance < $best)} {
        lassign $candidate chosen chosen_time best chosen_landing
      }
    }
  }
  if {$chosen eq ""} {
    set earliest [tcl::mathfunc::min {*}[lmap candidate $found {lindex $candidate 3}]]
    foreach candidate $found {
      lassign $candidate net time distance landing
      if {$landing <= $earliest + 5.0 && ($chosen eq "" || $distance < $best)} {
        lassign $candidate chosen chosen_time best chosen_landing
      }
    }
    puts [format "Late: no trunk net lands %s by %.1f ps at SS; the earliest lands at %.1f ps" \
      [[$iterm getInst] getName] $target $earliest]
  }

  # Drive the pin from a buffer of its own beside it, so that the trunk sees one small input
  set lane [[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] ${lane}_clock_root]
  set lane_net [odb::dbNet_create $block ${lane}_clock_root_net]
  $lane_net setSigType CLOCK
  [$buffer findITerm A] connect $chosen
  [$buffer findITerm Y] connect $lane_net
  $iterm connect $lane_net
  $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] [expr {$pin_y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "Hung %s/clk_core on %s through %s_clock_root, %.1f ps at SS, %.1f um away, landing near %.1f ps" \
    $lane [$chosen getName] $lane $chosen_time $best $chosen_landing]
}

# Estimate the wires again, since the lanes' pins now load the tree
estimate_parasitics -placement
