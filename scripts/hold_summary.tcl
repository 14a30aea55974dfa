# Hold of one level and mode at every corner

# Static timing here does not depend on the thread count: take the make's
set ::kit_threads $::env(NUM_CORES)
source [file join [file dirname [file normalize [info script]]] .. flow scripts kit.tcl]

set mode $::env(MODE)
set corners {SS TT FF}
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : [file join $build_dir 6_final.odb]}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : [file join $build_dir 6_final.spef]}]
set result_path $::env(RESULT)

# Worst slack, total negative slack and failing endpoints of each path group at one corner, in ps
# The figures come from the timer's path ends, not from a report's text.
proc slack_figures {side corner} {
  set figures {}
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set worst_paths [find_timing_paths -path_delay $side -scenes $corner -path_group [list $group] \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $worst_paths] == 0} {
      continue
    }
    set worst [get_property [lindex $worst_paths 0] slack]
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_delay $side -scenes $corner -path_group [list $group] \
        -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path_end slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    dict set figures [string map {" " _} $group] [list $worst $total $failing]
  }
  if {[dict size $figures] == 0} {
    error "no timed $side paths at $corner"
  }
  return $figures
}

# Drivers without parasitics on loaded nets, and loads missing from their driver's parasitics
# Nets without loads are left out of the extraction, so their drivers are listed but harmless.
proc annotation_gaps {} {
  tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  set section ""
  foreach line [split $text "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[regexp {^Found [0-9]+ unannotated drivers\.$} $line]} {
      set section unannotated
    } elseif {[regexp {^Found [0-9]+ partially unannotated drivers\.$} $line]} {
      set section partial
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        error "annotation report names $name, which is neither a pin nor a port"
      }
      if {$net eq ""} {
        continue
      }
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {[llength $loads] > 0} {
        lappend missing "$name (no parasitics)"
      }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
      continue
    } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
      lappend missing "$load (missing from the parasitics of $driver)"
    } else {
      error "unparsed line in the annotation report: $line"
    }
  }
  return $missing
}

# Check the inputs before the long reads
foreach path [list $database $spef $sdc_file] {
  if {![file exists $path]} {
    error "missing input $path"
  }
}
puts "Timing $level in $mode at [join $corners {, }] on $database"

# Read the routed level with its trees built
read_db $database
read_kit_corners $corners
set ::clock_tree_built 1
# In shift, open the clock gates to the scan clock as the flow's shift stage does
# With the gates held by scan_en the gated registers would get no clock and no check, while
# sign-off times them through the gates. The session stops if any register has no clock.
if {$mode eq "shift"} {
  hold_gates_open
}
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
require_clocked_registers "hold summary, $mode"

# Read the extracted wires, one set for every corner
foreach corner $corners {
  read_spef -corner $corner $spef
}
set missing [annotation_gaps]
if {[llength $missing] > 0} {
  error "[llength $missing] loads have no parasitics, for example [lrange $missing 0 2]"
}
puts "Every load of $level has parasitics from $spef"

# Write one line per corner and path group, then the corner's totals
set result [open $result_path w]
foreach corner $corners {
  set worst ""
  set total 0.0
  set failing 0
  dict for {group figures} [slack_figures min $corner] {
    lassign $figures group_worst group_total group_failing
    puts $result [format "%s %s %s hold %s %.2f %.2f %d" $level $mode $corner $group $group_worst $group_total $group_failing]
    if {$worst eq "" || $group_worst < $worst} {
      set worst $group_worst
    }
    set total [expr {$total + $group_total}]
    incr failing $group_failing
  }
  puts $result [format "%s %s %s hold all %.2f %.2f %d" $level $mode $corner $worst $total $failing]
  puts [format "%s %s %s: hold WNS %.2f ps, TNS %.2f ps, %d failing endpoints" $level $mode $corner $worst $total $failing]
}
close $result

# Keep the worst hold paths of each corner beside the figures
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded \
    > [file rootname $result_path]_${corner}_paths.txt
}
puts "Wrote $result_path"
