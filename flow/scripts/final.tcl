# Final database, netlist, parasitics and reports

source [file join [file dirname [info script]] kit.tcl]

# The lane's final stage reads its last change after routing (FINAL_SOURCE=6_clock_slew), the top's
# final stage its route
set source 6_route
if {[info exists ::env(FINAL_SOURCE)]} {
  set source $::env(FINAL_SOURCE)
}
read_db [file join $build_dir $source.odb]
read_kit_corners {SS TT FF}
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_dir [file join $build_dir reports]

# Write the hand-off views
# The database and DEF go first, because extraction drops the router's patches.
write_stage 6_final
write_def [file join $build_dir 6_final.def]
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells [file join $build_dir 6_final.v]
write_sdc [file join $build_dir 6_final.sdc]

# Extract the routed wires
# The kit gives one set of extraction rules, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $build_dir 6_final.spef]
foreach corner {SS TT FF} {
  read_spef -corner $corner [file join $build_dir 6_final.spef]
}

# Report setup and hold at every corner on the extracted wires
foreach corner {SS TT FF} {
  write_slack_summary [file join $report_dir 6_final_setup_$corner.txt] max $corner
  write_slack_summary [file join $report_dir 6_final_hold_$corner.txt] min $corner
}
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded \
  > [file join $report_dir 6_final_setup_paths.txt]
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded \
  > [file join $report_dir 6_final_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir 6_final_drv.txt]
report_design_area
