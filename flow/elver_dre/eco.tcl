# Top setup, slew and hold repair on the routed database (engineering change), in two sessions
#
# The top's global-route stage repairs slew and setup only (flow/elver_dre/grt.tcl says why), so
# hold is repaired here, on the extracted wires of the detailed route, with slew and setup first.
#
#   ECO_PASS=repair  extracts 6_droute.odb, repairs slew, setup and hold at SS and FF with the
#                    incremental router estimating the new nets, places the new cells with every
#                    unchanged cell locked, ends the incremental route so that every net has a
#                    guide, takes the wires off every signal and clock net, and writes
#                    6_eco_repair.odb and the number of such nets to reports/6_eco_status.txt;
#   ECO_PASS=route   reads that database in a new session, routes it in detail on those guides as
#                    the route stage does, fills the rows again and writes 6_route.odb, which the
#                    final stage reads. With no net changed it writes the routed database unchanged.
#
# Every wire comes off because the detailed router failed on a partly routed top twice: with the
# wires of the unchanged nets kept, its first pass counted 1,457,199 violations at 30% (fresh
# global route, run r22's route) and 3,251,327 at 80% (incremental route ended in the repair
# session, run r23's route), and both stopped with connectivity errors ("checkConnectivity
# break"). The guides stay: a fresh global route moved the clock wires, and with them clk_core
# hold by up to 45 ps at SS from what the repair had left (run r25).

source [file join [file dirname [info script]] .. scripts kit.tcl]

set pass $::env(ECO_PASS)
if {$pass ni {repair route}} {
  error "ECO_PASS must be repair or route, not $pass"
}
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set status_path [file join $report_dir 6_eco_status.txt]

# Second session: route the design again
if {$pass eq "route"} {
  read_db [file join $build_dir 6_eco_repair.odb]
  set status_file [open $status_path]
  set status [string trim [read $status_file]]
  close $status_file
  if {![regexp {^unwired nets ([0-9]+)$} $status -> unwired]} {
    error "unparsed hold change status: $status"
  }
  # Count the signal nets without wires here as well, as a check on the first session's count
  set block [ord::get_db_block]
  set open 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr open
    }
  }
  puts "Hold change: $unwired nets unwired by the first session, $open signal nets without wires"
  if {$unwired == 0 && $open == 0} {
    puts "No net changed: the routed database goes on unchanged"
    write_stage 6_route
    exit
  }
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

  # Route with the route stage's pinned thread count, and three passes more than it
  # Run r27's route of this stage took 19, 28 and 15 minutes for its three passes and left 142
  # markers (33,645 after the first pass, 5,354 after the second), most of them spacing and shorts
  # at the supply straps over the destination multiplexers; the routed database went to sign-off
  # with them. On the lane, the passes after the third took the markers from 67 to 0 in minutes
  # (run r28), so this route runs six.
  set_thread_count 14
  detailed_route -output_drc [file join $report_dir 6_eco_drc.rpt] -droute_end_iter 6 -verbose 1
  check_antennas -report_file [file join $report_dir 6_eco_antenna.rpt]

  # Fill the rows again, each row with the fillers of its own threshold voltage
  set fillers {}
  foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  connect_supplies
  check_placement -verbose
  write_stage 6_route
  exit
}

# First session: repair
read_db [file join $build_dir 6_droute.odb]

# With TOP_HOLD_ECO=0 (make -f flow.mk top-gds TOP_HOLD_ECO=0) the routed database goes on
# unchanged, and its hold misses stay for the sign-off run to report
proc write_unchanged {reason} {
  global status_path
  puts $reason
  set status_file [open $status_path w]
  puts $status_file "unwired nets 0"
  close $status_file
  write_stage 6_eco_repair
  exit
}
if {$::env(TOP_HOLD_ECO) eq "0"} {
  write_unchanged "Hold change off (TOP_HOLD_ECO=0): the routed database goes on unchanged"
}
read_kit_corners {SS FF}
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M3
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use $dont_use_cells

# Extract the routed wires, as the final stage does, and time both corners on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $build_dir 6_eco_before.spef]
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
flow_hold_exceptions
write_slack_summary [file join $report_dir 6_eco_before_setup_SS.txt] max SS
write_slack_summary [file join $report_dir 6_eco_before_hold_SS.txt] min SS
write_slack_summary [file join $report_dir 6_eco_before_hold_FF.txt] min FF
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded \
  > [file join $report_dir 6_eco_before_hold_paths.txt]

set worst_hold [sta::worst_slack_cmd min]
set worst_setup [sta::worst_slack_cmd max]
puts [format "Worst setup and hold before the change: %.1f and %.1f ps" [expr {1e12 * $worst_setup}] [expr {1e12 * $worst_hold}]]
if {$worst_hold >= 0 && $worst_setup >= 0} {
  write_unchanged "No setup or hold miss: the routed database goes on unchanged"
}

# Record every cell's place and master, so that the change can be found afterwards
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Repair hold
# Fillers come out first so that the new buffers find room; every cell that was there is locked
# around the legalization, so that only the new buffers move.
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    dict unset before [$inst getName]
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Removed $removed filler and decap cells"
# Setup first, on the extracted wires: the global-route repair had left +17.3 ps on the second
# route's estimates, and extraction read -38.1 ps at SS on the destination multiplexers' select
# wires (run r22). Should the resizer stop on a router error, what it has changed stays.
# Slew first: extraction read 1,990 pins over the 320 ps limit at SS, up to 540 ps at the
# destination multiplexers' inputs (sign-off run on run r23). Repaired to the limit itself, 381
# pins were over it again at SS after the new route (up to 373 ps, run r31's sign-off), so the
# repair aims 10% under it.
# The resizer keeps a parasitics source of its own, which read_spef does not set (EST-0027), so
# the nets that it made or changed counted no wire at all: run r32's change put a BUFx24 on
# destination multiplexer 4's select fan-out whose routed net then gave 0.567 ns of slew at SS, and
# added 3,131 hold buffers whose wires it did not count. Placement estimates are made its source
# here, and the extraction is read again over them, so that unchanged nets keep their extracted
# wires and each changed net gets an estimated one. On run r32's detailed route (probe sessions)
# the same repairs then added 700 slew and 1,109 hold buffers instead of 676 and 3,131, and the
# destination multiplexer's fan-out no longer read over the limit at the session's end.
global_route -start_incremental
# Trim the clock groups and the lanes to one aim on the extraction (clock_trim.tcl says why)
source [file join $flow_dir elver_dre clock_trim.tcl]
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
# The resizer leaves a net alone whose driver is constant, and the functional constraints hold
# scan_en and test_mode at 0: the scan-enable fan-out to ingress FIFO 7's clock gates kept 0.379 ns
# of slew at SS through run r32's change and sign-off. Both ports are set free for the slew repairs
# only; on run r32's detailed route that cleared the clock gates' SE pins (probe session: 51 pins
# over the limit at SS at the session's end, 35 with the ports free, all loads of one BUFx24 net
# of ingress FIFO 2 with 97 loads, which the repair leaves for a reason not found).
proc repair_slew {label} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  if {[catch {repair_design -slew_margin 10 -verbose} message]} {
    puts "$label stopped: $message"
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
repair_slew "Slew and capacitance repair"
if {[catch {repair_timing -setup -setup_margin 10 -verbose} message]} {
  puts "Setup repair stopped: $message"
}
if {[catch {repair_timing -hold -hold_margin 5 -verbose} message]} {
  puts "Hold repair stopped: $message"
}
# Hold buffers that the trimmed clocks and the route left with slack to spare come out
# (hold_surplus.tcl says which)
source [file join $flow_dir elver_dre hold_surplus.tcl]
# Slew again, on the nets that the setup and hold repairs made
repair_slew "Second slew and capacitance repair"

# Mend what the repair leaves
# At the balance stage the repair stopped with RSZ-0064 on 3,679 endpoints at FF (run r19),
# mostly the scan inputs of gated FIFO entries chained after ungated registers, whose drivers
# also feed setup-critical logic. A chain of BUFx2 cells in front of each such pin, sized from the
# miss at about 12 ps a cell at FF, mends those whose setup allows it.
set mend_master BUFx2_ASAP7_75t_R
set mend_count 0
proc hold_misses {corner} {
  tee -quiet -variable ::hold_report [list report_checks -path_delay min -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max 0 -no_line_splits]
  set misses {}
  foreach line [split $::hold_report "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin slack]} {
      error "unparsed hold line: $line"
    }
    lappend misses $pin $slack
  }
  return $misses
}
foreach round {1 2} {
  set worst {}
  foreach corner {FF SS} {
    foreach {pin slack} [hold_misses $corner] {
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
  }
  set mended 0
  set skipped 0
  dict for {name slack} $worst {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # Output ports miss against their external budget, which a cell in the die cannot mend
      incr skipped
      continue
    }
    set cells [expr {int(ceil((-$slack + 5.0) / 12.0))}]
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup eq "INF" || $setup < $cells * 30.0 + 30.0} {
      incr skipped
      continue
    }
    for {set k 0} {$k < $cells} {incr k} {
      insert_buffer -buffer_cell $mend_master -load_pins $pin \
        -buffer_name eco_hold_$mend_count -net_name eco_hold_net_$mend_count
      incr mend_count
    }
    incr mended
  }
  puts "Mending round $round: [dict size $worst] pins miss hold, $mended mended, $skipped left for setup or as ports"
  if {$mended == 0} {
    break
  }
}
puts "Mending: $mend_count cells"
# Resized cells stay free too: an OR4x2 sized up from OR4x1 and locked overlapped its neighbour,
# and the placement check stopped the stage (DPL-0033, first attempt on run r22's route)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the new, moved and resized cells, then take the wires off every signal and clock net
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
      incr changed_cells
    }
  } else {
    incr new_cells
  }
}
# End the incremental route, which gives the new and changed nets their guides
global_route -end_incremental -congestion_report_file [file join $report_dir 6_eco_congestion.rpt]
connect_supplies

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
puts "Hold change: $new_cells new cells, $changed_cells moved or resized, $unwired nets to route again"
set status_file [open $status_path w]
puts $status_file "unwired nets $unwired"
close $status_file

# No report here: the second session routes the whole design
write_stage 6_eco_repair
