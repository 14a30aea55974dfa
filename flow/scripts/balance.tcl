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
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Core-edge arrival of the lane's registers after its clock pin, from the lane's routed views
set lane_dir [file join [file dirname $build_dir] vault_lane]
set arrival_file [open [file join $lane_dir vault_lane_SS.arrival]]
set lane_edge ""
foreach line [split [read $arrival_file] "\n"] {
  regexp {^edge_mean ([-0-9.]+)$} $line -> lane_edge
}
close $arrival_file
if {$lane_edge eq ""} {
  error "no edge_mean in the lane's SS arrival file"
}

# Mean SS clock arrival of some register clock pins, in ps
# The arrival paths exist only after a timing update, which the slack query forces.
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + 1e12 * [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core SS]}]
  }
  return [expr {$total / [llength $pins]}]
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
        dict set registers [$register getName] [get_pins "[$register getName]/CLK"]
      }
    }
  }
  dict set lanes [$inst getName] [dict values $registers]
}

# Delay each lane's clock pin until its core-edge registers meet the top's
# A lane whose core edge runs early gets buffers in front of its pin, each of the size that
# brings the edge nearest the top's without passing it by more than the tolerance. A lane that
# runs late is left as it is and shows in the clock report.
set delay_masters {}
foreach name {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
  lappend delay_masters [[ord::get_db] findMaster $name]
}
set tolerance 4.0

# Core edge of a lane less the top's boundary registers, in ps at SS
proc edge_offset {registers clock_pin} {
  global lane_edge
  set top_edge [mean_arrival $registers]
  set pin_time [expr {1e12 * [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] clk_core SS]}]
  return [list [expr {$pin_time + $lane_edge - $top_edge}] $top_edge $pin_time]
}

dict for {lane registers} $lanes {
  set iterm [[$block findInst $lane] findITerm clk_core]
  set clock_pin [get_pins $lane/clk_core]
  for {set added 0} {$added < 16} {incr added} {
    lassign [edge_offset $registers $clock_pin] offset top_edge pin_time
    puts [format "%s: %d top registers at %.1f ps, lane pin %.1f ps, core edge %+.1f ps from the top's" \
      $lane [llength $registers] $top_edge $pin_time $offset]
    if {$offset >= -$tolerance} {
      break
    }

    # Put one buffer beside the pin, between the tree and the lane, and size it
    set box [$iterm getBBox]
    set buffer [odb::dbInst_create $block [lindex $delay_masters 0] "${lane}_clock_delay_$added"]
    set net [odb::dbNet_create $block "${lane}_clock_$added"]
    $net setSigType CLOCK
    set tree_net [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $tree_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set best_master ""
    foreach master $delay_masters {
      $buffer swapMaster $master
      estimate_parasitics -placement
      set trial [lindex [edge_offset $registers $clock_pin] 0]
      if {$trial <= $tolerance && ($best_master eq "" || $trial > $best_offset)} {
        set best_master $master
        set best_offset $trial
      }
    }
    if {$best_master eq ""} {
      set best_master [lindex $delay_masters 0]
    }
    $buffer swapMaster $best_master
    estimate_parasitics -placement
  }
}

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
