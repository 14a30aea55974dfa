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
sta::worst_slack_cmd max
set register_times {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
  lappend register_times [expr {1e12 * [dict get $corners SS]}]
}
# The groups are balanced to the latest after this, so the pins aim at the latest register.
# Aimed at the mean, before the balance, two lanes took nets 270 um away (run r17).
set target [expr {[tcl::mathfunc::max {*}$register_times] - $lane_edge - 20.0}]
puts [format "Lane clock pins aim at %.1f ps at SS, %.1f ps ahead of the top's latest register" $target [expr {$lane_edge + 20.0}]]
foreach {iterm root} $lane_clock_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set chosen ""
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_trunk_* [[$driver getInst] getName]]} {
      continue
    }
    set time [arrival_ps [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    if {$time > $target} {
      continue
    }
    set driver_box [[$driver getInst] getBBox]
    set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $pin_x) \
      + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $pin_y)}]
    # Take the nearest net that is early enough: the balance stage delays the pin to its mark,
    # while a long wire to a far net slowed that trunk branch by 130 ps at SS (run r17)
    if {$chosen eq "" || $distance < $best} {
      set chosen $net
      set best $distance
      set chosen_time $time
    }
  }
  if {$chosen eq ""} {
    error "no tree net arrives by $target ps for [[$iterm getInst] getName]"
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
  puts [format "Hung %s/clk_core on %s through %s_clock_root, %.1f ps at SS, %.1f um away" $lane [$chosen getName] \
    $lane $chosen_time [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

# Estimate the wires again, since the lanes' pins now load the tree
estimate_parasitics -placement
