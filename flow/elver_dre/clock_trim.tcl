# Top clock trim on the extracted detailed route, in the change after routing
#
# Sourced by eco.tcl in its repair session, with SS and FF loaded and the first detailed route's
# extraction read, before any repair. The clock-tree and balance stages balance the groups and the
# lanes on placement estimates and one measuring global route; once routed in detail, the groups
# came 20 to 43 ps later than those estimates at SS, the spine's middle the latest (leaf roots 4
# and 5), and the top's registers reached 662.3 ps at SS while the lanes' core edges stood up to
# 43.5 ps ahead of the top's boundary registers at FF (run r35; the same figures on its first
# detailed route's extraction came within 3 ps of its final ones). Here each group and each lane
# is brought to one aim on the extraction:
#
#   - each group's mean clock arrival (SS and FF averaged) and each lane's core edge (its pin's
#     arrival plus the core-edge time of the lane's views at that corner) is measured;
#   - the aim is the latest of what each group and lane can reach with every delay buffer ahead
#     of it taken out: the lanes with no delay chain (hung late on the trunk) set it;
#   - groups above the aim lose delay buffers (clk_balance_*) ahead of their root, groups below
#     it gain some, each to within half a buffer;
#   - each lane's chain (u_laneN_clock_delay_*) is then cut or lengthened so that its core edge
#     meets the new mean of the top's registers at its boundary.
#
# Buffers come out by take_out_buffer below. Added buffers stand beside the pin they drive and are
# legalized with the repair's other new cells. Every figure goes to reports/6_eco_clock_trim.txt.

source [file join $flow_dir scripts edge.tcl]

set trim_report [open [file join $report_dir 6_eco_clock_trim.txt] w]
proc trim_log {text} {
  global trim_report
  puts $text
  puts $trim_report $text
}

# Clock arrival of a pin at a corner, in ps (after a timing update)
proc trim_arrival {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [expr {1e12 * [dict get [::clock_arrival::at_vertex $vertex rise] clk_core $corner]}]
}

# The lane's core-edge time after its pin, from its views
set trim_lane_edge {}
foreach corner {SS FF} {
  set arrival_file [open [file join [file dirname $build_dir] vault_lane vault_lane_$corner.arrival]]
  foreach line [split [read $arrival_file] "\n"] {
    if {[regexp {^edge_mean ([-0-9.]+)$} $line -> edge]} {
      dict set trim_lane_edge $corner $edge
    }
  }
  close $arrival_file
  if {![dict exists $trim_lane_edge $corner]} {
    error "no edge_mean in the lane's $corner arrival file"
  }
}

# Delay buffers ahead of a pin whose names match a pattern (a regular expression), nearest first
proc trim_chain {iterm pattern} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp $pattern [$inst getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Registers' clock pins below a net, through buffers and clock gates
proc trim_registers {net} {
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
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found "[$inst getName]/CLK"
      }
    }
  }
  return $found
}

# The groups, their registers and chains; the lanes, their chains and boundary registers
set trim_groups {}
set trim_register_group {}
foreach inst [$block getInsts] {
  if {![regexp {^clk_(leaf|gate)_root_[0-9]+$} [$inst getName]]} {
    continue
  }
  set registers [trim_registers [[$inst findITerm Y] getNet]]
  if {[llength $registers] == 0} {
    error "clock group [$inst getName] clocks no register"
  }
  foreach pin $registers {
    dict set trim_register_group $pin [$inst getName]
  }
  dict set trim_groups [$inst getName] [list [$inst findITerm A] $registers]
}
set trim_lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vault_lane"} {
    continue
  }
  set lane [$inst getName]
  set boundary {}
  foreach iterm [$inst getITerms] {
    if {[is_core_edge_pin [[$iterm getMTerm] getName]]} {
      foreach register [edge_registers [$iterm getNet] 4 [$iterm isOutputSignal]] {
        dict set boundary "[$register getName]/CLK" 1
      }
    }
  }
  set pins [dict keys $boundary]
  foreach pin $pins {
    if {![dict exists $trim_register_group $pin]} {
      error "$lane: boundary register $pin is under no clock group"
    }
  }
  dict set trim_lanes $lane [list [$inst findITerm clk_core] $pins]
}
if {[dict size $trim_groups] != 16 || [dict size $trim_lanes] != 8} {
  error "clock trim found [dict size $trim_groups] groups and [dict size $trim_lanes] lanes, not 16 and 8"
}

# Mean arrival of pins at a corner
proc trim_mean {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [trim_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Delay of a buffer at a corner, input to output
proc trim_delay {inst corner} {
  set name [$inst getName]
  return [expr {[trim_arrival $name/Y $corner] - [trim_arrival $name/A $corner]}]
}

# Every figure of the groups and lanes: mean arrivals, chains with their delays, and the least
# each can reach with its chain taken out
proc trim_measure {} {
  global trim_groups trim_lanes trim_lane_edge
  sta::worst_slack_cmd max
  set figures {}
  dict for {name group} $trim_groups {
    lassign $group root_pin registers
    set chain {}
    foreach inst [trim_chain $root_pin {^clk_(balance|trim)_[0-9]+$}] {
      lappend chain [list $inst [trim_delay $inst SS] [trim_delay $inst FF]]
    }
    dict set figures group $name [list [trim_mean $registers SS] [trim_mean $registers FF] $chain]
  }
  dict for {lane entry} $trim_lanes {
    lassign $entry pin_iterm boundary
    set chain {}
    foreach inst [trim_chain $pin_iterm "^${lane}_clock_(delay|trim)_\[0-9\]+\$"] {
      lappend chain [list $inst [trim_delay $inst SS] [trim_delay $inst FF]]
    }
    set edge_ss [expr {[trim_arrival $lane/clk_core SS] + [dict get $trim_lane_edge SS]}]
    set edge_ff [expr {[trim_arrival $lane/clk_core FF] + [dict get $trim_lane_edge FF]}]
    dict set figures lane $lane [list $edge_ss $edge_ff $chain [trim_mean $boundary SS] [trim_mean $boundary FF]]
  }
  return $figures
}

proc trim_chain_sum {chain} {
  set total 0.0
  foreach link $chain {
    set total [expr {$total + ([lindex $link 1] + [lindex $link 2]) / 2.0}]
  }
  return $total
}

proc trim_print {title figures} {
  trim_log $title
  dict for {name entry} [dict get $figures group] {
    lassign $entry ss ff chain
    trim_log [format "  %-20s %7.1f ps at SS %7.1f ps at FF, mean %7.1f ps, %2d delay buffers (%.1f ps)" \
      $name $ss $ff [expr {($ss + $ff) / 2.0}] [llength $chain] [trim_chain_sum $chain]]
  }
  dict for {lane entry} [dict get $figures lane] {
    lassign $entry ss ff chain top_ss top_ff
    trim_log [format "  %-20s core edge %7.1f / %7.1f ps at SS / FF, top's boundary registers %7.1f / %7.1f ps, top less lane %+6.1f / %+6.1f ps, %2d delay buffers (%.1f ps)" \
      $lane $ss $ff $top_ss $top_ff [expr {$top_ss - $ss}] [expr {$top_ff - $ff}] [llength $chain] [trim_chain_sum $chain]]
  }
}

# Take a buffer out, its output's loads joined to its input net; where that input net drove only
# the buffer, a new net (named from net_prefix) takes the driver and the loads, so that the session
# estimates it from the placement instead of reading its stale extraction. hold_surplus.tcl uses
# it too.
set take_out_nets 0
proc take_out_buffer {inst net_prefix sig_type} {
  global block take_out_nets
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set other_loads 0
  foreach iterm [$input getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      incr other_loads
    }
  }
  set driver [$input getFirstOutput]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbNet_destroy $output
  if {$other_loads == 0 && $driver ne "NULL" && [llength [$input getBTerms]] == 0} {
    set net [odb::dbNet_create $block ${net_prefix}_$take_out_nets]
    incr take_out_nets
    $net setSigType $sig_type
    $driver disconnect
    odb::dbNet_destroy $input
    $driver connect $net
  } else {
    set net $input
  }
  foreach iterm $loads {
    $iterm connect $net
  }
}

# Put a buffer ahead of one input pin, beside it, on a new net
set trim_buffer_count 0
proc trim_add {iterm master prefix} {
  global block trim_buffer_count
  set name ${prefix}_trim_$trim_buffer_count
  incr trim_buffer_count
  set net [$iterm getNet]
  set box [[$iterm getInst] getBBox]
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $iterm connect $new_net
  set pin_box [$iterm getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Bring one chain's delay (mean of SS and FF) down or up by a change, to within half a buffer:
# buffers come out nearest the pin first while a whole buffer still fits the cut; buffers of the
# added master go in while half of one still fits. Returns the change made, estimated from the
# measured delays, per corner.
proc trim_chain_change {chain change pin_iterm add_master add_delays prefix} {
  set made_ss 0.0
  set made_ff 0.0
  set removed 0
  set added 0
  if {$change < 0} {
    foreach link $chain {
      lassign $link inst ss ff
      set mean [expr {($ss + $ff) / 2.0}]
      set left [expr {$change - ($made_ss + $made_ff) / 2.0}]
      if {-$left < 0.5 * $mean} {
        break
      }
      take_out_buffer $inst clk_trim_net CLOCK
      set made_ss [expr {$made_ss - $ss}]
      set made_ff [expr {$made_ff - $ff}]
      incr removed
    }
  } else {
    lassign $add_delays add_ss add_ff
    set add_mean [expr {($add_ss + $add_ff) / 2.0}]
    while {$change - ($made_ss + $made_ff) / 2.0 >= $add_mean * 0.5 && $added < 12} {
      trim_add $pin_iterm $add_master $prefix
      set made_ss [expr {$made_ss + $add_ss}]
      set made_ff [expr {$made_ff + $add_ff}]
      incr added
    }
  }
  return [list $made_ss $made_ff $removed $added]
}

set before_trim [trim_measure]
trim_print "Clock groups and lanes on the first detailed route's extraction, before the trim" $before_trim

# The aim: the latest of the least that each group and lane can reach
set trim_aim ""
set trim_aim_by ""
dict for {name entry} [dict get $before_trim group] {
  lassign $entry ss ff chain
  set least [expr {($ss + $ff) / 2.0 - [trim_chain_sum $chain]}]
  if {$trim_aim eq "" || $least > $trim_aim} {
    set trim_aim $least
    set trim_aim_by $name
  }
}
dict for {lane entry} [dict get $before_trim lane] {
  lassign $entry ss ff chain
  set least [expr {($ss + $ff) / 2.0 - [trim_chain_sum $chain]}]
  if {$least > $trim_aim} {
    set trim_aim $least
    set trim_aim_by $lane
  }
}
trim_log [format "Aim: %.1f ps, mean of SS and FF, set by %s with its delay buffers out" $trim_aim $trim_aim_by]

# Delay of an added buffer, from the chains' own buffers of that master, or a first estimate
proc trim_master_delays {figures master_name fallback_ss fallback_ff} {
  set sum_ss 0.0
  set sum_ff 0.0
  set count 0
  foreach kind {group lane} {
    dict for {name entry} [dict get $figures $kind] {
      foreach link [lindex $entry 2] {
        lassign $link inst ss ff
        if {[[$inst getMaster] getName] eq $master_name} {
          set sum_ss [expr {$sum_ss + $ss}]
          set sum_ff [expr {$sum_ff + $ff}]
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    return [list $fallback_ss $fallback_ff]
  }
  return [list [expr {$sum_ss / $count}] [expr {$sum_ff / $count}]]
}
set group_master BUFx4_ASAP7_75t_SL
set lane_master BUFx2_ASAP7_75t_SL
set group_add [trim_master_delays $before_trim $group_master 20.0 14.0]
set lane_add [trim_master_delays $before_trim $lane_master 13.0 8.5]

# Groups to the aim
set group_change {}
dict for {name entry} [dict get $before_trim group] {
  lassign $entry ss ff chain
  set change [expr {$trim_aim - ($ss + $ff) / 2.0}]
  lassign [trim_chain_change $chain $change [lindex [dict get $trim_groups $name] 0] \
    [[ord::get_db] findMaster $group_master] $group_add clk] made_ss made_ff removed added
  dict set group_change $name [list $made_ss $made_ff]
  trim_log [format "  %-20s change %+6.1f ps asked, %+6.1f / %+6.1f ps at SS / FF made: %d buffers out, %d in" \
    $name $change $made_ss $made_ff $removed $added]
}

# Lanes to their boundary registers as the groups' changes move them
dict for {lane entry} [dict get $before_trim lane] {
  lassign $entry ss ff chain top_ss top_ff
  lassign [dict get $trim_lanes $lane] pin_iterm boundary
  set shift_ss 0.0
  set shift_ff 0.0
  foreach pin $boundary {
    lassign [dict get $group_change [dict get $trim_register_group $pin]] made_ss made_ff
    set shift_ss [expr {$shift_ss + $made_ss}]
    set shift_ff [expr {$shift_ff + $made_ff}]
  }
  set new_top_ss [expr {$top_ss + $shift_ss / [llength $boundary]}]
  set new_top_ff [expr {$top_ff + $shift_ff / [llength $boundary]}]
  set change [expr {($new_top_ss + $new_top_ff) / 2.0 - ($ss + $ff) / 2.0}]
  lassign [trim_chain_change $chain $change $pin_iterm [[ord::get_db] findMaster $lane_master] $lane_add ${lane}_clock] \
    made_ss made_ff removed added
  trim_log [format "  %-20s boundary registers expected at %.1f / %.1f ps; change %+6.1f ps asked, %+6.1f / %+6.1f ps at SS / FF made: %d buffers out, %d in" \
    $lane $new_top_ss $new_top_ff $change $made_ss $made_ff $removed $added]
}

# Measure again: the changed nets read no wire until the session estimates them
trim_print "After the trim (the changed nets without wires)" [trim_measure]
close $trim_report
