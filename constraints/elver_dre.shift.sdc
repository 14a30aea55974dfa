# Elver-DRE top level, scan shift mode

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Put scan_clk on the core and APB trees, and clk_core on each lane's vault tree
set_case_analysis 1 [get_ports test_mode]

# Shift the chains and open every clock gate
set_case_analysis 1 [get_ports scan_en]

# The vault clocks are idle here, since every lane clocks its vault side from
# its clk_core pin. The lane views still carry the vault-edge arcs on the vclk
# pin, so hold the vault clocks at 0 to keep those arcs from being timed against
# a clock that the lanes ignore. Each lane's own shift run times its vault edge.
set_case_analysis 0 [get_ports vclk*]

# Drive the clock pins like the die's clock buffers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {scan_clk clk_core vclk* pclk}]

# Drive and load the other pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {core_rst_n prst_n vrst*_n apb_* desc_* lock_* vault* test_mode scan_en scan_in*} -filter "direction == input"]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The descriptor RAM has a typical view only, so it takes 10%. The lanes have
# views for every corner and take the common 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl

# Data ports and chain ends
# Every register shifts on scan_clk here, so the functional ports are timed against
# it too, with half of the scan period outside and the 40 ps minimum.
set scan_clock [at_mean_arrival scan_clk]
set scan_inputs [get_ports {apb_* desc_* lock_* vault* scan_in*} -filter "direction == input"]
set scan_outputs [get_ports {apb_* desc_* lock_* vault* scan_out*} -filter "direction == output"]
set_input_delay {*}$scan_clock -max 5000 $scan_inputs
set_input_delay {*}$scan_clock -min 40 $scan_inputs
set_output_delay {*}$scan_clock -max 5000 $scan_outputs
set_output_delay {*}$scan_clock -min 40 $scan_outputs

# Raw resets
# core_rst_n and prst_n are asynchronous and feed only two-flop synchronizers,
# which the scan clock drives here. Bound each wire as in functional mode and
# leave its hold unchecked. The vault resets reach only the lanes' vclk arcs,
# which the vault clocks held at 0 leave untimed.
# Give the raw reset an arrival at the clock edge so that the timer treats its
# wire as a timed path, which the maximum delay below then bounds.
set_input_delay 0 -clock scan_clk [get_ports {core_rst_n prst_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports prst_n]
set_false_path -hold -from [get_ports prst_n]

# Crossing endpoints
# The synchronizer first stages take their inputs from another clock in
# functional mode, with a bounded wire and no hold check. In shift every scan
# flop loads its scan input, so these inputs are not sampled. Leave their hold
# unchecked here too. The scan shift simulation checks every chain bit for bit.
set crossing_ends [get_pins *meta*/D]
set_false_path -hold -to $crossing_ends

# Held APB request and response
# In func these are crossings, bounded and with no hold check (see the func
# constraints). In shift every register loads its scan input, so no data input
# is sampled, while the pclk tree clocks the bridge some 450 ps before the core
# tree clocks the register file: checked, the crossings' data inputs took chains
# of 60 hold buffers, which then broke their functional bound by 903 ps (run r17).
# Leave the hold of the data inputs that these registers reach unchecked here
# too. Their scan outputs keep every check, and the scan shift simulation checks
# every chain bit for bit.
set data_inputs {}
foreach pin [all_registers -data_pins] {
  if {[string match */D [get_full_name $pin]]} {
    lappend data_inputs $pin
  }
}
set held_request [get_pins {*u_apb_bridge*req_write*/CLK *u_apb_bridge*req_addr*/CLK *u_apb_bridge*req_wdata*/CLK}]
set_false_path -hold -from $held_request -to $data_inputs
set held_response [get_pins {*u_registers*rsp_rdata*/CLK *u_registers*rsp_error*/CLK}]
set_false_path -hold -from $held_response -to $data_inputs
