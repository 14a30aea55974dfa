# Lane change after routing (engineering change on the routed lane)
#
# Sign-off of run r28's routed lane left three misses that its own cells cause, each mendable on
# the routed database with a few cells:
#   - setup at SS on six vault read-response inputs (-20.1 ps): each runs through twelve hold
#     cells (about 45 ps apiece at SS) that the vault inputs' hold budget does not need in full;
#     the flow's timing of that database left the worst such input +81.3 ps of hold at FF;
#   - hold in shift on one chain head (scan_in[3] to the SI pin of u_port.ret_data[91], -9.2 /
#     -5.8 / -6.2 ps at SS / TT / FF): no cell stands between its port buffer and the SI pin;
#   - scan_out[5] leaves the lane straight from logic, without a port buffer.
# So this stage takes hold cells out of the vault inputs whose setup falls short of a margin, one
# at a time while each corner's hold keeps a margin, puts a delay cell in front of each chain head
# that a scan input's port buffer drives straight, and a buffer in front of every output port that
# logic drives straight.
# The touched nets get new guides from the incremental global router, and the whole lane is then
# routed again in detail on the guides.
#
# Reads 6_route.odb, writes 6_eco.odb (flow/vault_lane/clock_slew.tcl reads it) and
# reports/6_eco_changes.txt.

source [file join [file dirname [info script]] .. scripts kit.tcl]

set report_dir [file join $build_dir reports]
file mkdir $report_dir
read_db [file join $build_dir 6_route.odb]
read_kit_corners {SS TT FF}
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use $dont_use_cells

# Margins in ps
# The flow read -1.3 ps of setup on the worst vault input where sign-off read -20.1 ps (run r28),
# since sign-off counts the input budget from the clock's mean arrival; the setup margin covers
# that with 10 ps to spare. The hold margin is the top's hold margin at the balance stage.
set setup_margin 30.0
set hold_margin 10.0

# Extract the routed wires as the final stage does, and time every corner on them
proc extract_and_read {name} {
  global platform_dir build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join $build_dir $name.spef]
  write_spef $spef
  foreach corner {SS TT FF} {
    read_spef -corner $corner $spef
  }
}
define_process_corner -ext_model_index 0 X
extract_and_read 6_eco_before
flow_hold_exceptions

set changes [open [file join $report_dir 6_eco_changes.txt] w]
proc note {text} {
  global changes
  puts $text
  puts $changes $text
}

# Slack of a pin in ps (the constraints' unit): setup at SS, or the worst hold of the three corners
proc setup_ps {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay max -scenes SS -group_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}
proc hold_ps {pin} {
  set worst ""
  foreach corner {SS TT FF} {
    set path [lindex [find_timing_paths -to $pin -path_delay min -scenes $corner -group_path_count 1] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The single-fanout hold cells and port buffer between an input port and its register
proc hold_chain {port_name} {
  global block
  set chain {}
  set net [[$block findBTerm $port_name] getNet]
  while {1} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      break
    }
    set inst [[lindex $sinks 0] getInst]
    if {![regexp {^(hold|input)} [$inst getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return [list $chain [lindex $sinks 0]]
}

set touched_nets {}
set new_cells {}

# 1. Vault inputs short of setup: take hold cells out, the largest delay cells first
set removed_cells 0
foreach bterm [$block getBTerms] {
  set port_name [$bterm getName]
  if {![string match vault_* $port_name] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  lassign [hold_chain $port_name] chain end_iterm
  if {[llength $chain] == 0} {
    continue
  }
  set end_pin [get_pins "[[$end_iterm getInst] getName]/[[$end_iterm getMTerm] getName]"]
  set setup [setup_ps $end_pin]
  if {$setup eq "" || $setup >= $setup_margin} {
    continue
  }
  set hold [hold_ps $end_pin]
  # HB cells carry more delay than BUF cells: try those first, nearest the register first
  set order {}
  foreach inst [lreverse $chain] {
    if {[string match hold* [$inst getName]] && [string match HB* [[$inst getMaster] getName]]} {
      lappend order $inst
    }
  }
  foreach inst [lreverse $chain] {
    if {[string match hold* [$inst getName]] && ![string match HB* [[$inst getMaster] getName]]} {
      lappend order $inst
    }
  }
  set taken 0
  set joined {}
  foreach inst $order {
    if {$setup >= $setup_margin} {
      break
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set input_name [[[$inst findITerm A] getNet] getName]
    set output_name [[[$inst findITerm Y] getNet] getName]
    remove_buffers [get_cells $name]
    # One of the two nets survives, with the loads of both
    foreach net_name [list $input_name $output_name] {
      if {[$block findNet $net_name] ne "NULL"} {
        lappend joined $net_name
      }
    }
    if {[$block findInst $name] ne "NULL"} {
      error "remove_buffers left $name in place"
    }
    # The estimate of the joined net: its old wires stand for the part to the removed cell
    set new_setup [setup_ps $end_pin]
    set new_hold [hold_ps $end_pin]
    note [format "%s: took out %s (%s): setup %+.1f -> %+.1f ps at SS, hold %+.1f -> %+.1f ps (worst corner)" \
      $port_name $name $master $setup $new_setup $hold $new_hold]
    set setup $new_setup
    set hold $new_hold
    incr taken
    incr removed_cells
    if {$hold < $hold_margin} {
      error "hold at $port_name fell to $hold ps, under the margin of $hold_margin ps"
    }
  }
  # The nets that the removals joined: the input nets of the removed cells, which now reach
  # their old loads
  foreach net_name $joined {
    dict set touched_nets $net_name 1
  }
  if {$setup < $setup_margin} {
    note [format "%s: setup still %+.1f ps at SS after %d cells out" $port_name $setup $taken]
  }
}
note "Vault inputs: $removed_cells hold cells taken out"

# The incremental router starts only now: started before the removals, it stopped on one of them
# with GRT-0703 (a pin that no segment of the old route reaches). It marks a net for a new route
# when a pin of it changes, so each net that a removal joined has one pin taken off and put back.
global_route -start_incremental
dict for {name flag} $touched_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}

# 2. Chain heads: a delay cell in front of each SI pin that a scan input's port buffer drives
# Sign-off's shift mode read -9.2 / -5.8 / -6.2 ps of hold at SS / TT / FF on the one chain head
# whose port buffer drives its SI pin straight (scan_in[3], run r28). A delay cell (about 20 ps at
# FF) goes in front of every such pin; the func constraints leave these paths untimed, and in
# shift their setup has the half scan period.
set head_cells 0
foreach bterm [$block getBTerms] {
  set port_name [$bterm getName]
  if {![string match scan_in* $port_name]} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SI"} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/SI"]
    set name eco_chain_head_$head_cells
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name $name \
      -net_name ${name}_net
    # insert_buffer appends a number to the names that it is given: find the cell by the pin
    set inst [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    if {![string match ${name}* [$inst getName]]} {
      error "no delay cell inserted in front of [get_full_name $pin]"
    }
    lappend new_cells $inst
    foreach cell_iterm [$inst getITerms] {
      set cell_net [$cell_iterm getNet]
      if {$cell_net ne "NULL" && ![$cell_net isSpecial]} {
        dict set touched_nets [$cell_net getName] 1
      }
    }
    note "$port_name: $name in front of [get_full_name $pin]"
    incr head_cells
  }
}
note "Chain heads: $head_cells delay cells"

# 3. Output ports straight from logic (no buffer or inverter between): a buffer in front of each
set port_cells 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_master [[$driver getInst] getMaster]
  # Sign-off counts buffers and inverters as port cells; the vault outputs leave through inverters
  if {[regexp {^(BUF|INV|HB|TIE)} [$driver_master getName]]} {
    continue
  }
  set name eco_port_buffer_$port_cells
  set box [[lindex [$bterm getBPins] 0] getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name $name \
    -net_name ${name}_net
  # insert_buffer appends a number to the names that it is given: find the cell by the port
  set inst [[[$bterm getNet] getFirstOutput] getInst]
  if {![string match ${name}* [$inst getName]]} {
    error "no buffer inserted in front of [$bterm getName]"
  }
  lappend new_cells $inst
  foreach cell_iterm [$inst getITerms] {
    set cell_net [$cell_iterm getNet]
    if {$cell_net ne "NULL" && ![$cell_net isSpecial]} {
      dict set touched_nets [$cell_net getName] 1
    }
  }
  note "[$bterm getName]: $name in front of the port, driven by [[$driver getInst] getName] ([$driver_master getName])"
  incr port_cells
}
note "Output ports: $port_cells buffers"

if {$removed_cells + $head_cells + $port_cells == 0} {
  error "nothing to change"
}

# Place the new cells: fillers out, every other cell locked, legalize, fillers back after routing
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells {
  # Start each new cell beside the pin that it drives
  set load ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      set load $iterm
    }
  }
  if {$load ne ""} {
    set box [[$load getInst] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
  } else {
    set bterm [lindex [[[$inst findITerm Y] getNet] getBTerms] 0]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
  }
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $report_dir 6_eco_congestion.rpt]
connect_supplies

# Route the design again on its guides
# With only the touched nets' wires taken off, the detailed router stopped before its first pass
# with "checkConnectivity break" on vault_rd_req_addr[17], a net that the change does not touch, and
# then crashed (first attempt, run r29), as the top's router had on partly routed databases (runs
# r22 and r23). So every signal and clock wire comes off and the design is routed again on the
# guides: those of the unchanged nets from the lane's global route, those of the touched nets from
# the incremental route above.
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
note "Nets touched by the change: [dict size $touched_nets]; nets routed again: $unwired; filler and decap cells taken out for placement: $removed"
close $changes

# Six threads, so that the top's detailed route can run beside this one (about 25 GB)
set_thread_count 6
detailed_route -output_drc [file join $report_dir 6_eco_drc.rpt] -droute_end_iter 8 -verbose 1
check_antennas -report_file [file join $report_dir 6_eco_antenna.rpt]

set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
connect_supplies
check_placement -verbose

write_stage 6_eco
