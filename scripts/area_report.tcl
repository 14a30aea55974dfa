# Hold buffers, SLVT share and utilization

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : [file join $build_dir 6_final.odb]}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : [file join $build_dir 2_floorplan.odb]}]
set report_path [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : \
  [file join [file dirname $build_dir] checks area_$level.txt]}]
set failures 0

# Set the limits in percent, which the environment can override
set hold_limit [expr {$level eq "vault_lane" ? 8.0 : 10.0}]
if {[info exists ::env(MAX_HOLD_SHARE_PCT)]} {
  set hold_limit $::env(MAX_HOLD_SHARE_PCT)
}
set slvt_limit 28.0
if {[info exists ::env(MAX_SLVT_SHARE_PCT)]} {
  set slvt_limit $::env(MAX_SLVT_SHARE_PCT)
}
set utilization_target [expr {$level eq "vault_lane" ? 52.0 : ""}]
if {[info exists ::env(UTILIZATION_PCT)]} {
  set utilization_target $::env(UTILIZATION_PCT)
}
set utilization_tolerance 3.0

# Print one line to the log and the report
file mkdir [file dirname $report_path]
set report [open $report_path w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}

# Print one result and count a failure
proc verdict {ok name detail} {
  global failures
  if {$ok} {
    say [format "PASS  %-30s %s" $name $detail]
  } else {
    say [format "FAIL  %-30s %s" $name $detail]
    incr failures
  }
}

# Close the report and leave with the verdict
proc finish {} {
  global failures report level
  if {$failures > 0} {
    say "$failures area checks failed for $level"
    close $report
    exit 1
  }
  say "All area checks passed for $level"
  close $report
  exit 0
}

# Area of every instance in a block by kind, in um2, with counts
# Taps, fillers and decaps are physical only, so they count neither as cells nor as hold buffers.
proc measure_block {block} {
  set dbu [$block getDbUnitsPerMicron]
  set figures {cells 0 cell_area 0.0 macros 0 macro_area 0.0 physical 0 hold 0 hold_area 0.0 slvt 0 slvt_area 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr figures macros
      dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
      dict incr figures physical
      continue
    }
    dict incr figures cells
    dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
    # hold<n> from repair_timing, eco_hold_<n> from the top's hold change after routing and
    # touch_hold_<n> from its touch-up stage
    if {[regexp {^(hold|eco_hold_|touch_hold_)[0-9]+$} [lindex [split [$inst getName] /] end]]} {
      dict incr figures hold
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    }
    if {[string match *_ASAP7_75t_SL $master_name]} {
      dict incr figures slvt
      dict set figures slvt_area [expr {[dict get $figures slvt_area] + $area}]
    }
  }
  set core [$block getCoreArea]
  dict set figures core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return $figures
}

# Measure one database, or fail when it is missing or empty
proc measure_database {path stage} {
  if {![file exists $path]} {
    verdict 0 "$stage database" "$path is missing"
    finish
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    verdict 0 "$stage database" "$path holds no block"
    finish
  }
  set figures [measure_block [$chip getBlock]]
  odb::dbDatabase_destroy $db
  if {[dict get $figures cells] == 0 || [dict get $figures core_area] <= 0} {
    verdict 0 "$stage database" "$path has no standard cells or no core"
    finish
  }
  return $figures
}

say "Measuring $level at floorplan on $floorplan_db"
set floorplan [measure_database $floorplan_db floorplan]
say "Measuring $level routed on $final_db"
set final [measure_database $final_db routed]

# List the figures of both databases
say [format "%-12s %8s %12s %7s %12s %12s %12s" database cells "cells (um2)" macros "macros (um2)" "core (um2)" utilization]
foreach stage {floorplan final} {
  set figures [set $stage]
  dict set $stage utilization [expr {100 * ([dict get $figures cell_area] + [dict get $figures macro_area]) \
    / [dict get $figures core_area]}]
  say [format "%-12s %8d %12.1f %7d %12.1f %12.1f %11.1f%%" [file rootname [file tail [set ${stage}_db]]] \
    [dict get $figures cells] [dict get $figures cell_area] [dict get $figures macros] \
    [dict get $figures macro_area] [dict get $figures core_area] [dict get [set $stage] utilization]]
}

# Compare the hold buffers of every stage with the standard-cell area
set hold_share [expr {100 * [dict get $final hold_area] / [dict get $final cell_area]}]
verdict [expr {$hold_share < $hold_limit}] "hold-buffer share" \
  [format "%.2f%% (%d buffers, %.1f um2; under %s%%)" $hold_share [dict get $final hold] \
  [dict get $final hold_area] $hold_limit]

# Count the SLVT share by cells, and give the area share for reference
set slvt_share [expr {100.0 * [dict get $final slvt] / [dict get $final cells]}]
set slvt_area_share [expr {100 * [dict get $final slvt_area] / [dict get $final cell_area]}]
verdict [expr {$slvt_share <= $slvt_limit}] "SLVT share of cells" \
  [format "%.2f%% (%d of %d cells; at most %s%%)" $slvt_share [dict get $final slvt] [dict get $final cells] $slvt_limit]
say [format "INFO  %-30s %.2f%% (%.1f of %.1f um2)" "SLVT share of cell area" $slvt_area_share \
  [dict get $final slvt_area] [dict get $final cell_area]]

# Check the utilization at the floorplan against the starting target
# The top's outline follows from the lanes and channels, so it has no utilization target of its own.
set start [dict get $floorplan utilization]
if {$utilization_target ne ""} {
  verdict [expr {abs($start - $utilization_target) <= $utilization_tolerance}] "utilization at floorplan" \
    [format "%.1f%% (%s%% +- %s)" $start $utilization_target $utilization_tolerance]
} else {
  say [format "INFO  %-30s %.1f%% (no target, set by the lanes)" "utilization at floorplan" $start]
}
say [format "INFO  %-30s %.1f%% (%+.1f points since the floorplan)" \
  "utilization at [file rootname [file tail $final_db]]" \
  [dict get $final utilization] [expr {[dict get $final utilization] - $start}]]

finish
