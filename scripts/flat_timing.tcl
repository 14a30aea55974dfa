# Flat timing across the hierarchy

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set lane_dir [expr {[info exists ::env(LANE_BUILD)] ? $::env(LANE_BUILD) : [file join $repo_dir build vault_lane]}]
set top_dir [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : [file join $repo_dir build elver_dre]}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : [file join $repo_dir constraints elver_dre.$mode.sdc]}]
set result_path $::env(RESULT)
set lanes {0 1 2 3 4 5 6 7}
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# Worst slack, total negative slack and failing endpoints of each path group, in ps
# The figures come from the timer's path ends, not from a report's text.
proc slack_figures {side} {
  set figures {}
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set worst_paths [find_timing_paths -path_delay $side -path_group [list $group] \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $worst_paths] == 0} {
      continue
    }
    set worst [get_property [lindex $worst_paths 0] slack]
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_delay $side -path_group [list $group] \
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
    error "no timed $side paths"
  }
  return $figures
}

# Drivers without parasitics on loaded nets, and loads missing from their driver's parasitics
# Every load must be in its driver's network: the nets across the lane pins come joined from the
# boundary SPEF (scripts/spef_boundary.py), so a load missing there fails the run like any other.
# Nets without loads are left out of the extraction, so their drivers are listed but harmless.
proc annotation_gaps {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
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

# Run a command with its messages captured, and stop on any warning or error among them
proc run_strict {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "$what failed: $message"
  }
  set problems [regexp -all -inline -line {^(?:Warning|Error)[^\n]*} $log]
  if {[llength $problems] > 0} {
    error "$what gave [llength $problems] warnings, first: [lindex $problems 0]"
  }
}

# Cell libraries of the kit at this corner, as the flow reads them, and the macros of both levels
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256} {
  lappend libraries $platform_dir/lib/NLDM/$macro.lib
}
set lane_netlist [file join $lane_dir 6_final.v]
set lane_spef [file join $lane_dir 6_final.spef]
set top_netlist [file join $top_dir 6_final.v]
set top_spef [file join $top_dir 6_final.spef]
set boundary_spef $::env(BOUNDARY_SPEF)

# Check every input before the long reads
set missing_files {}
foreach path [concat $libraries [list $lane_netlist $lane_spef $top_netlist $top_spef $boundary_spef $sdc_file]] {
  if {![file exists $path]} {
    lappend missing_files $path
  }
}
if {[llength $missing_files] > 0} {
  error "missing inputs: [join $missing_files {, }]"
}
puts "Flat timing of elver_dre in $mode at $corner"

# Read the cells and both netlists
# The kit's Liberty repeats a few timing groups (STA-1212), which the flow silences by the same list.
proc suppress_message {tool id} {
  suppress_msg $id
}
source $platform_dir/liberty_suppressions.tcl
source [file join $repo_dir flow scripts clocked.tcl]
foreach library $libraries {
  read_liberty $library
}
read_verilog $lane_netlist
read_verilog $top_netlist
run_strict "link_design" {link_design -no_black_boxes elver_dre}

# Check that every cell has a timing view and that each lane came in as its netlist
set unlinked {}
set lane_cells {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $inst]
  } elseif {[regexp {^u_lane([0-7])/} [get_full_name $inst] -> lane]} {
    dict incr lane_cells $lane
  }
}
if {[llength $unlinked] > 0} {
  error "[llength $unlinked] instances have no Liberty cell, for example [lrange $unlinked 0 4]"
}
foreach lane $lanes {
  if {![dict exists $lane_cells $lane]} {
    error "u_lane$lane has no cells of its own, so it was not linked from $lane_netlist"
  }
}
puts [format "Linked %d cells, %d of them in the lanes" [sta::network_leaf_instance_count] \
  [tcl::mathop::+ {*}[dict values $lane_cells]]]

# Read the top constraints with the trees built
# In shift the clock gates' SE pins are held at 0 first, as in every shift session of the project:
# with them held by scan_en the lanes' tracker entries and the top's ingress FIFO entries would get
# no clock and no check. The session stops if any register has no clock.
if {$mode eq "shift"} {
  hold_gates_open
}
set ::clock_tree_built 1
run_strict "read_sdc" [list read_sdc $sdc_file]
set_propagated_clock [all_clocks]
require_clocked_registers "flat timing, $mode at $corner"

# Carry the lane's own exceptions up to the flat design
# The top constraints name only the top's synchronizers and the top's descriptor RAM, so the
# lanes' crossings would otherwise be timed as synchronous paths between unrelated clocks.
set regfiles [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
if {[llength $regfiles] != 2} {
  error "expected the two register-file cells of the lane, found [llength $regfiles]"
}
set_timing_derate -early -cell_delay 0.90 $regfiles
set_timing_derate -late -cell_delay 1.10 $regfiles
foreach lane $lanes {
  set first_stages [get_pins -quiet u_lane$lane/*meta*/D]
  set job_store [get_pins -quiet "u_lane$lane/*u_jobs*job_word*/D u_lane$lane/*u_jobs*lane_id*/D"]
  if {[llength $first_stages] == 0 || [llength $job_store] == 0} {
    error "u_lane$lane: the lane's synchronizer or job store pins match nothing"
  }
  if {$mode eq "func"} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks vclk$lane] -to $first_stages
    set_false_path -hold -from [get_clocks vclk$lane] -to $first_stages
    set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to $first_stages
    set_false_path -hold -from [get_clocks clk_core] -to $first_stages
    set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to $job_store
    set_false_path -hold -from [get_clocks clk_core] -to $job_store
  } else {
    # In shift these pins are not sampled, as in the lane's shift constraints
    set_false_path -hold -to $first_stages
    set_false_path -hold -to $job_store
  }
  puts "u_lane$lane: [llength $first_stages] synchronizer first stages, [llength $job_store] job store pins"
}

# Read the extracted wires of each lane copy, then of the top, then the nets across the lane pins
# The SDC is read first because a load set after the SPEF is timed wrongly until the SPEF is read
# again. A net that crosses a lane pin has a network in each file, and the timer keeps one for its
# driver: read so, a lane output lost the top's wire and loads, and a top net into a lane lost the
# lane's stub behind the pin, 56 um on the clock pin (run r35: the lanes' registers 8 ps early at
# FF, and lane-to-top hold paths up to 30 ps short). The boundary SPEF, read last, holds one joined
# network for each such net, under the top's net, where the timer keeps it for either side's
# driver.
foreach lane $lanes {
  read_spef -path u_lane$lane $lane_spef
}
read_spef $top_spef
run_strict "read_spef of the boundary nets" [list read_spef $boundary_spef]
set boundary_file [open $boundary_spef]
set boundary_nets [regexp -all -line {^\*D_NET } [read $boundary_file]]
close $boundary_file
if {$boundary_nets == 0} {
  error "$boundary_spef holds no net"
}
set unannotated [annotation_gaps]
if {[llength $unannotated] > 0} {
  error "[llength $unannotated] loads have no parasitics, for example [lrange $unannotated 0 2]"
}
puts "Every load has parasitics; $boundary_nets nets across the lane pins joined"

# Report setup and hold per path group, then the worst paths
set result [open $result_path w]
set failures 0
foreach {check side} {setup max hold min} {
  puts [format "%-6s %-20s %10s %14s %8s" $check group "WNS (ps)" "TNS (ps)" failing]
  dict for {group figures} [slack_figures $side] {
    lassign $figures worst total failing
    puts $result [format "flat %s %s %s %s %.2f %.2f %d" $mode $corner $check $group $worst $total $failing]
    puts [format "%-6s %-20s %10.2f %14.2f %8d" $check $group $worst $total $failing]
    if {$worst < 0} {
      incr failures
    }
  }
}
puts $result [format "flat %s %s note boundary_nets %d" $mode $corner $boundary_nets]
close $result
set stem [file rootname $result_path]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > ${stem}_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > ${stem}_hold_paths.txt
puts "Wrote $result_path"

if {$failures > 0} {
  puts "$failures path groups have negative slack in $mode at $corner"
  exit 1
}
puts "No negative slack in $mode at $corner"
