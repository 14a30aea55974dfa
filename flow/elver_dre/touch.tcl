# Top touch-up on the routed database: the last hold misses and the router's markers
#
# The change after routing (eco.tcl) routes the whole top again in seven passes; on run r36's
# layout that left 14 markers (shorts and spacing at destination multiplexers 0 and 1, by the
# spine's middle, and at ingress FIFOs 3 and 5) and one hold miss of 2.3 ps at FF. This stage:
#
#   - extracts 6_route.odb and times SS and FF on the extraction;
#   - splits each clock net whose clock pins see more than touch_clock_slew of slew at SS, a copy
#     of its driver taking the farther half of its loads;
#   - puts BUFx2 cells in front of each register pin that misses hold by less than touch_margin,
#     one for every 12 ps of shortfall at FF, where its setup slack allows, and places them with
#     every other cell locked;
#   - lets the incremental global router give the changed nets guides, takes the wires off every
#     signal and clock net, and routes the design again on the guides in up to eleven passes;
#   - fills the rows again and writes 6_touch.odb, which the final stage reads.
#
# Everything it does goes to reports/6_touch.txt; the route's markers to reports/6_touch_drc.rpt.

source [file join [file dirname [info script]] .. scripts kit.tcl]

read_db [file join $build_dir 6_route.odb]
read_kit_corners {SS FF}
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_dir [file join $build_dir reports]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M3
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use $dont_use_cells

set touch_report [open [file join $report_dir 6_touch.txt] w]
proc touch_log {text} {
  global touch_report
  puts $text
  puts $touch_report $text
}

# Extract the routed wires and time both corners on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $build_dir 6_touch_before.spef]
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
flow_hold_exceptions
touch_log [format "Before: worst setup %.1f ps, worst hold %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Signal nets that the change's route left markers on
set marker_nets {}
set markers 0
set drc_path [file join $report_dir 6_eco_drc.rpt]
if {![file exists $drc_path]} {
  error "no marker report $drc_path from the change after routing"
}
set drc_file [open $drc_path]
foreach line [split [read $drc_file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    # Split on white space, not as a Tcl list, which would drop the names' backslashes
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      if {$name in {VDD VSS}} {
        continue
      }
      # The report writes the database's name; some names hold escaped brackets, others not
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        error "marker net $name is not in the database"
      }
      set name [$net getName]
      dict set marker_nets $name $net
    }
  }
}
close $drc_file
touch_log "Markers of the change's route: $markers, naming [dict size $marker_nets] signal nets"

# Fillers come out so that new cells find room, as in the change after routing
set before {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  } else {
    dict set before [$inst getName] 1
  }
}
global_route -start_incremental
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

# Clock slew: split each clock net whose clock pins see more than touch_clock_slew at SS
# Run r36's touch-up route left a leaf net of leaf root 0, with the descriptor RAM's clock pin and
# 19 of its input registers, at 73.7 ps of clock slew at TT against 60 (sign-off run), where run
# r35's route of the same net had met it. A net over the mark gets a copy of its driver on the same
# input, beside its farther half of loads, which it takes over. The mark is at SS, the corner that
# this session times, 75 ps standing for about 60 at TT.
set touch_clock_slew 75.0
sta::worst_slack_cmd max
set slew_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    if {!([$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]])} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slew 0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [get_property $pin slew_max_$edge])}]
    }
    if {$slew > $touch_clock_slew} {
      set net [$iterm getNet]
      if {![dict exists $slew_nets [$net getName]] || $slew > [dict get $slew_nets [$net getName]]} {
        dict set slew_nets [$net getName] $slew
      }
    }
  }
}
set touched_nets {}
set split_count 0
dict for {name slew} $slew_nets {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    touch_log [format "  clock net %s: %.1f ps at SS, driven by %s, not split" $name $slew [[$driver getMaster] getName]]
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set keyed {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $driver_x) + abs(([$box yMin] + [$box yMax]) / 2 - $driver_y)}]
      lappend keyed [list $distance $iterm]
    }
  }
  set sorted [lsort -integer -index 0 $keyed]
  set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set copy [odb::dbInst_create $block [$driver getMaster] touch_clock_split_$split_count]
  set new_net [odb::dbNet_create $block touch_clock_split_net_$split_count]
  $new_net setSigType CLOCK
  set input [[$driver findITerm A] getNet]
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $new_net
  set sum_x 0
  set sum_y 0
  foreach pair $far {
    set iterm [lindex $pair 1]
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    $iterm disconnect
    $iterm connect $new_net
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  dict set touched_nets $name 1
  dict set touched_nets [$input getName] 1
  dict set touched_nets [$new_net getName] 1
  touch_log [format "  clock net %s: %.1f ps at SS; %d of its %d loads to a copy of %s" $name $slew \
    [llength $far] [llength $sorted] [$driver getName]]
  incr split_count
}
touch_log "Clock slew: [dict size $slew_nets] nets over $touch_clock_slew ps at SS, $split_count split"
# Estimate the changed nets again under the extraction; without it the resizer stops (EST-0104)
if {$split_count > 0} {
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

# Hold misses, worst over both corners, by register pin
set touch_margin 3.0
set mended 0
set cells 0
set misses {}
foreach corner {FF SS} {
  tee -quiet -variable hold_report [list report_checks -path_delay min -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max $touch_margin -no_line_splits]
  foreach line [split $hold_report "\n"] {
    if {![regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((VIOLATED|MET)\)$} $line -> pin slack]} {
      if {[regexp {\((VIOLATED|MET)\)} $line]} {
        error "unparsed hold line: $line"
      }
      continue
    }
    if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
      dict set misses $pin $slack
    }
  }
}
dict for {name slack} $misses {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    touch_log "  $name: $slack ps, an output port, left"
    continue
  }
  set count [expr {int(ceil(($touch_margin - $slack) / 12.0))}]
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup eq "INF" || $setup < $count * 30.0 + 30.0} {
    touch_log "  $name: $slack ps of hold, setup slack $setup ps too small for $count cells, left"
    continue
  }
  set db_pin [sta::sta_to_db_pin $pin]
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -buffer_name touch_hold_$cells -net_name touch_hold_net_$cells
    incr cells
  }
  # The pin's net and each new cell's input net, back to the net that fed the pin before
  set net [$db_pin getNet]
  for {set k 0} {$k <= $count} {incr k} {
    dict set touched_nets [$net getName] 1
    set driver [$net getFirstOutput]
    if {$k < $count} {
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  touch_log [format "  %s: %.2f ps of hold, %d cells in front" $name $slack $count]
  incr mended
}
touch_log "Hold: [dict size $misses] pins under $touch_margin ps, $mended mended with $cells cells"

# Place the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Give the changed nets guides, take the wires off every signal and clock net, and route the
# design again on the guides with more passes than the change after routing
# Routed with the other nets' wires kept, the detailed router stopped at its start with a broken
# connection on a net that had not been touched (checkConnectivity on lock_rsp_hold, then a
# segmentation fault; first attempt on run r36's route), as it did in runs r22 and r23, so every
# wire comes off as in the change after routing. Its seventh pass still left the markers above;
# this route runs up to eleven.
foreach name [dict keys $touched_nets] {
  if {[$block findNet $name] eq "NULL"} {
    error "net $name is gone"
  }
}
global_route -end_incremental -congestion_report_file [file join $report_dir 6_touch_congestion.rpt]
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
touch_log "Routing again: $unwired nets, [dict size $touched_nets] of them changed, [dict size $marker_nets] named by markers"
set_thread_count 14
detailed_route -output_drc [file join $report_dir 6_touch_drc.rpt] -droute_end_iter 10 -verbose 1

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
close $touch_report
write_stage 6_touch
