# Top global routing and setup repair
#
# The lane's stage (flow/scripts/grt.tcl) also repairs hold here. At the top that repair, on
# the global route's wires, inserted about two buffers every ten iterations against 9,388
# endpoints and had not converged after 20 minutes (run r17), so the top repairs setup only here
# and leaves hold to the routed database.

source [file join [file dirname [info script]] .. scripts kit.tcl]

read_db [file join $build_dir $::env(ROUTE_SOURCE).odb]
read_kit_corners {SS FF}
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use $dont_use_cells

# Route globally, with the lane's layer reserves
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [file join $report_dir 6_route_congestion.rpt]

# Report the routed estimates and the worst paths, setup at SS and hold at FF
estimate_parasitics -global_routing
flow_hold_exceptions
write_slack_summary [file join $report_dir 6_grt_setup_SS.txt] max SS
write_slack_summary [file join $report_dir 6_grt_hold_FF.txt] min FF
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded \
  > [file join $report_dir 6_grt_setup_paths.txt]
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded \
  > [file join $report_dir 6_grt_hold_paths.txt]

# Repair setup, moving only what changes
global_route -start_incremental
repair_design
repair_timing -setup -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $report_dir 6_route_congestion_post_repair.rpt]
connect_supplies

# Report the repaired global route
estimate_parasitics -global_routing
write_slack_summary [file join $report_dir 6_grt_repaired_setup_SS.txt] max SS
write_slack_summary [file join $report_dir 6_grt_repaired_hold_SS.txt] min SS
write_slack_summary [file join $report_dir 6_grt_repaired_hold_FF.txt] min FF

write_stage 6_grt
