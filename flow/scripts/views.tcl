# Lane abstract and timing view

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] edge.tcl]

set corner $::env(VIEW_CORNER)
set view_source $::env(VIEW_SOURCE)
# Functional views by default; shift views come from the shift constraints (SDC_FILE)
set view_mode func
if {[info exists ::env(VIEW_MODE)]} {
  set view_mode $::env(VIEW_MODE)
}
if {$view_mode ni {func shift}} {
  error "VIEW_MODE must be func or shift, not $view_mode"
}
set view_dir [file join $build_dir $::env(VIEW_DIR)]
file mkdir $view_dir
read_db [file join $build_dir $view_source.odb]
read_kit_liberty $corner

# Read the constraints without driving cells, derates and the scan ends' hold exceptions
# write_timing_model would count the clock port's driver into every arc, and the top applies its
# own derates to the lane's arcs. The functional constraints leave the scan ends' hold unchecked,
# which took the hold checks of scan_in off the view: the top's shift stage then repaired nothing
# in front of a lane's chain head, and flat timing read -173 ps of shift hold at SS there (run
# r29). The view keeps those checks; the top's functional constraints leave its scan_in ports'
# hold unchecked themselves.
set source [open $sdc_file]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set view_sdc [file join $view_dir vault_lane_$corner.sdc]
set sink [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]
      && ![regexp {^\s*set_false_path\s+-hold\s+-(from|to)\s+\[get_ports\s+scan_(in|out)\*\]\s*$} $line]} {
    puts $sink $line
  }
}
close $sink

# Shift views: open the clock gates to the scan clock before the constraints are read
# In shift the lane's vault-side registers take the scan clock from the clk_core pin through the
# lane's clock multiplexer, about 150 ps after its core registers, while the functional view
# counts the hold of a chain head such as scan_in[3] from the vclk pin: the top's shift stage,
# reading the functional views, padded too little there, and flat timing read -136.9 ps of shift
# hold at SS into lane 0's chain head (run r30). The top's shift stage reads these views instead.
# As in the shift stages, the gates' SE pins are held at 0 and the scan flops still take scan_en
# at 1; the views stop if any register is still without a clock.
if {$view_mode eq "shift"} {
  hold_gates_open
}

# Time the built trees, so that each arc carries its own clock insertion
set ::clock_tree_built 1
read_sdc_strict $view_sdc
set_propagated_clock [all_clocks]
if {$view_mode eq "shift"} {
  require_clocked_registers "shift views"
}

# Read the extracted wires of a routed lane, or estimate those of a placed one
if {$view_source eq "6_final"} {
  read_spef [file join $build_dir 6_final.spef]
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# A shift view is the Liberty alone: the abstract and the clock arrivals come from the functional
# views
if {$view_mode eq "shift"} {
  write_timing_model -library_name vault_lane_shift_$corner -cell_name vault_lane \
    [file join $view_dir vault_lane_$corner.lib]
  puts "Wrote shift view vault_lane_$corner.lib"
  exit
}

# Record the clk_core arrival of the core-edge registers and of every register
# The top balances its own boundary registers to the first figure, and adds the others to its
# insertion and skew through the hierarchy.
set edge_names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![is_core_edge_pin [$bterm getName]]} {
    continue
  }
  foreach register [edge_registers [$bterm getNet] 4 [expr {[$bterm getIoType] eq "INPUT"}]] {
    dict set edge_names [$register getName] 1
  }
}
set edge_times {}
set all_times {}
dict for {pin clocks} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
  set time [expr {1e12 * [lindex [dict values $clocks] 0]}]
  lappend all_times $time
  if {[dict exists $edge_names [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
    lappend edge_times $time
  }
}
if {[llength $edge_times] == 0} {
  error "no core-edge register found"
}
set arrival_file [open [file join $view_dir vault_lane_$corner.arrival] w]
puts $arrival_file [format "edge_mean %.2f\nedge_registers %d\nall_min %.2f\nall_max %.2f\nall_registers %d" \
  [expr {[tcl::mathop::+ {*}$edge_times] / [llength $edge_times]}] [llength $edge_times] \
  [tcl::mathfunc::min {*}$all_times] [tcl::mathfunc::max {*}$all_times] [llength $all_times]]
close $arrival_file

# Write this corner's Liberty, and the abstract once
write_timing_model -library_name vault_lane_$corner -cell_name vault_lane \
  [file join $view_dir vault_lane_$corner.lib]
puts "Wrote vault_lane_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir vault_lane.lef]
  puts "Wrote vault_lane.lef"
}
