# Top detailed routing
#
# The lane's stage (flow/scripts/route.tcl) routes ten threads for eight passes. The top's first
# pass took 21.5 minutes on ten threads and left 32,031 markers (run r17), so the top routes on
# fourteen threads, and the markers left stand in the pending list. The thread count is pinned so
# that the route repeats exactly. Three passes left 142 markers (run r27's route after the change);
# the lane's passes after the third took its markers from 67 to 0 in minutes (run r28), so the top
# runs six, here and after the change (flow/elver_dre/eco.tcl).

source [file join [file dirname [info script]] .. scripts kit.tcl]

read_db [file join $build_dir 6_grt.odb]
set block [ord::get_db_block]
set report_dir [file join $build_dir reports]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

set_thread_count 14
detailed_route -output_drc [file join $report_dir 6_route_drc.rpt] -droute_end_iter 6 -verbose 1
check_antennas -report_file [file join $report_dir 6_route_antenna.rpt]

# Fill the rows after routing, each row with the fillers of its own threshold voltage
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
connect_supplies
check_placement -verbose

# The hold change (flow/elver_dre/eco.tcl) reads this and writes 6_route.odb
write_stage 6_droute
