# Detailed routing

source [file join [file dirname [info script]] kit.tcl]

read_db [file join $build_dir 6_grt.odb]
set block [ord::get_db_block]
set report_dir [file join $build_dir reports]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Route in detail on ten threads, for eight passes
# With eight threads and the fillers placed first, the lane's first pass stalled at a tenth. Ten
# threads passed it in five minutes; the count is pinned so that the route repeats exactly. Four
# threads took 20 minutes a pass, so the router stops after eight and the markers left are listed.
set_thread_count 10
detailed_route -output_drc [file join $report_dir 6_route_drc.rpt] -droute_end_iter 8 -verbose 1
check_antennas -report_file [file join $report_dir 6_route_antenna.rpt]

# Fill the rows after routing
# With the fillers and decaps placed first, the router finished a tenth of its first pass of the
# lane in 15 minutes and 16 GB; without them, three tenths in 3 minutes.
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

write_stage 6_route
