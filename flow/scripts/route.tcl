# Detailed routing

source [file join [file dirname [info script]] kit.tcl]

read_db [file join $build_dir 6_grt.odb]
set block [ord::get_db_block]
set report_dir [file join $build_dir reports]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Fill the rows ahead of detailed routing, so that the router sees the final cells
# Each row takes the fillers of its own threshold voltage, so every flavour is listed.
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
connect_supplies
check_placement -verbose

# Route in detail
detailed_route -output_drc [file join $report_dir 6_route_drc.rpt] -droute_end_iter 64 -verbose 1
check_antennas -report_file [file join $report_dir 6_route_antenna.rpt]

write_stage 6_route
