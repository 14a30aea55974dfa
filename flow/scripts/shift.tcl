# Hold repair in scan shift

source [file join [file dirname [info script]] kit.tcl]

read_db [file join $build_dir $::env(SHIFT_SOURCE).odb]
read_kit_corners {SS FF}
set ::clock_tree_built 1

# Open the clock gates to the scan clock before the constraints are read
# With the gates held by scan_en the gated registers (the lane's tracker entries, the top's ingress
# FIFO entries) would get no clock here and be left out of the mean clock arrival, while sign-off
# times them through the gates. The stage stops if any register is still without a clock.
hold_gates_open
read_sdc_strict $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
require_clocked_registers "shift stage"
set block [ord::get_db_block]
set report_dir [file join $build_dir reports]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Repair hold with the scan clock on every tree
# In shift the scan clock reaches the vault registers through the vault multiplexer about 110 ps
# after the core registers, so ports at both edges can miss hold against budgets that count from
# the mean arrival.
write_slack_summary [file join $report_dir 5_shift_hold_before_SS.txt] min SS
# Leave the gates' enables out of repair, since the gates are held open in shift
set_false_path -hold -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
repair_hold

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

write_stage 5_shift

estimate_parasitics -placement
write_slack_summary [file join $report_dir 5_shift_setup_SS.txt] max SS
write_slack_summary [file join $report_dir 5_shift_hold_SS.txt] min SS
write_slack_summary [file join $report_dir 5_shift_hold_FF.txt] min FF
