# Lane abstract and timing view

source [file join [file dirname [info script]] kit.tcl]

set corner $::env(VIEW_CORNER)
set view_source $::env(VIEW_SOURCE)
set view_dir [file join $build_dir $::env(VIEW_DIR)]
file mkdir $view_dir
read_db [file join $build_dir $view_source.odb]
read_kit_liberty $corner

# Read the constraints without driving cells and derates
# write_timing_model would count the clock port's driver into every arc, and the top applies its
# own derates to the lane's arcs.
set source [open $sdc_file]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set view_sdc [file join $view_dir vault_lane_$corner.sdc]
set sink [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
    puts $sink $line
  }
}
close $sink

# Time the built trees, so that each arc carries its own clock insertion
set ::clock_tree_built 1
read_sdc_strict $view_sdc
set_propagated_clock [all_clocks]

# Read the extracted wires of a routed lane, or estimate those of a placed one
if {$view_source eq "6_final"} {
  read_spef [file join $build_dir 6_final.spef]
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Write this corner's Liberty, and the abstract once
write_timing_model -library_name vault_lane_$corner -cell_name vault_lane \
  [file join $view_dir vault_lane_$corner.lib]
puts "Wrote vault_lane_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir vault_lane.lef]
  puts "Wrote vault_lane.lef"
}
