# Top global routing, in two sessions
#
# The lane's stage (flow/scripts/grt.tcl) repairs on its global route and ends the route
# incrementally. On the top that incremental router failed three times: during setup repair
# (GRT-0229 after 233 iterations in run r18, GRT-0228 after 513 in run r19) and when the repaired
# route was ended (GRT-0229 in run r19, usage 65,535 at an edge in the spine's middle). So the top
# never ends an incremental route:
#
#   GRT_PASS=repair  routes globally, repairs slew, capacitance and setup on the routed estimates,
#                    legalizes the new and resized cells with all others locked, and writes
#                    6_grt_repair.odb without ending the route;
#   GRT_PASS=final   reads that database in a new session, routes it globally from scratch,
#                    reports, and writes 6_grt.odb for the detailed route.
#
# Should the resizer stop on a router error in the first session, the cells that it has changed
# so far stay, the error is written to the log and the report, and the second session routes what
# there is. Hold is repaired at the balance and shift stages; on the global route's wires hold
# repair inserted about two buffers every ten iterations against 9,388 endpoints and had not
# converged after 20 minutes (run r17).

source [file join [file dirname [info script]] .. scripts kit.tcl]

set pass $::env(GRT_PASS)
if {$pass ni {repair final}} {
  error "GRT_PASS must be repair or final, not $pass"
}
read_db [file join $build_dir $::env(ROUTE_SOURCE).odb]
read_kit_corners {SS FF}
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use $dont_use_cells

# Route globally, with the lane's reserves on M2 and M3 and a tenth of M4 to M7
# A quarter held back on M4 to M7, as on the lane, left the spine's horizontal layers short once
# the clock tree stood, and the router's extra iterations detoured the tree's nets by up to 750 ps
# (the clock-tree stage's measuring route takes the same reserves; flow/elver_dre/cts_groups.tcl
# says more).
set_global_routing_layer_adjustment $min_layer-$max_layer 0.10
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set prefix [expr {$pass eq "repair" ? "6_grt_first" : "6_grt"}]
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [file join $report_dir ${prefix}_congestion.rpt]

# Report the routed estimates and the worst paths, setup at SS and hold at FF
estimate_parasitics -global_routing
flow_hold_exceptions
write_slack_summary [file join $report_dir ${prefix}_setup_SS.txt] max SS
write_slack_summary [file join $report_dir ${prefix}_hold_FF.txt] min FF
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded \
  > [file join $report_dir ${prefix}_setup_paths.txt]
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded \
  > [file join $report_dir ${prefix}_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir ${prefix}_drv.txt]

if {$pass eq "final"} {
  connect_supplies
  write_stage 6_grt
  exit
}

# Record every cell's place and master, so that only new and changed cells are legalized
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair on the routed estimates
# The resizer updates the changed nets' routes through the incremental router, which this session
# never ends.
# Setup is repaired with a margin of 40 ps: the second global route read -37.9 ps where the
# repair had left +1.9 ps on the first route's wires, and extraction -33.2 ps (run r20).
set status "completed"
if {[catch {
  repair_design -verbose
  repair_timing -setup -setup_margin 40 -verbose
} message]} {
  set status "stopped: $message"
}
puts "Repair on the global route $status"
set status_file [open [file join $report_dir 6_grt_repair_status.txt] w]
puts $status_file "repair on the first global route $status"
close $status_file

# Legalize the new and changed cells; every other cell keeps its place
set locked {}
set changed 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "Repair: $added new cells, $changed moved or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies

# No report here: a timing update would route the moved cells' nets through the incremental
# router again. The second session reports the repaired design on its own global route.
write_stage 6_grt_repair
