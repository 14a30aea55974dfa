# Elver-DRE top level, functional mode

set lanes {0 1 2 3 4 5 6 7}

# Core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Vault clocks, one per lane
foreach lane $lanes {
  create_clock -name vclk$lane -period 1250 [get_ports vclk$lane]
  set_clock_uncertainty -setup 37.5 [get_clocks vclk$lane]
  set_clock_uncertainty -hold 10 [get_clocks vclk$lane]
}

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Put clk_core and pclk on their trees, and vclk on each lane's vault tree
set_case_analysis 0 [get_ports test_mode]

# Keep the chains and the clock-gate test pins out of the way
set_case_analysis 0 [get_ports scan_en]

# Drive the clock pins like the die's clock buffers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk_core vclk* pclk}]

# Drive and load the other pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {core_rst_n prst_n vrst*_n apb_* desc_* lock_* vault* scan_clk test_mode scan_en scan_in*} -filter "direction == input"]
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

# Host lock and descriptor ports
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 650 [get_ports lock_* -filter "direction == input"]
set_input_delay {*}$core_clock -min 40 [get_ports lock_* -filter "direction == input"]
set_output_delay {*}$core_clock -max 650 [get_ports lock_* -filter "direction == output"]
set_output_delay {*}$core_clock -min 40 [get_ports lock_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 450 [get_ports desc_* -filter "direction == input"]
set_input_delay {*}$core_clock -min 40 [get_ports desc_* -filter "direction == input"]
set_output_delay {*}$core_clock -max 450 [get_ports desc_* -filter "direction == output"]
set_output_delay {*}$core_clock -min 40 [get_ports desc_* -filter "direction == output"]

# Vault ports, each against its own vault clock
foreach lane $lanes {
  set vault_clock [at_mean_arrival vclk$lane]
  set_input_delay {*}$vault_clock -max 500 [get_ports vault${lane}_* -filter "direction == input"]
  set_input_delay {*}$vault_clock -min 40 [get_ports vault${lane}_* -filter "direction == input"]
  set_output_delay {*}$vault_clock -max 500 [get_ports vault${lane}_* -filter "direction == output"]
  set_output_delay {*}$vault_clock -min 40 [get_ports vault${lane}_* -filter "direction == output"]
}

# APB
set apb_clock [at_mean_arrival pclk]
set_input_delay {*}$apb_clock -max 4000 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$apb_clock -min 40 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$apb_clock -max 4000 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$apb_clock -min 40 [get_ports apb_* -filter "direction == output"]

# Raw resets
# core_rst_n and prst_n are asynchronous and feed only their two-flop synchronizers,
# and each vrstN_n goes straight to the synchronizer inside its lane. Bound each
# wire to one period of the capturing clock and leave its hold unchecked. The pclk
# synchronizer is held to 1250 ps rather than its own 10 ns, because that is the
# longest bound allowed on any crossing.
# Give the raw reset an arrival at the clock edge so that the timer treats its
# wire as a timed path, which the maximum delay below then bounds.
set_input_delay 0 -clock clk_core [get_ports core_rst_n]
set_input_delay 0 -clock pclk [get_ports prst_n]
foreach vault {0 1 2 3 4 5 6 7} {
  set_input_delay 0 -clock vclk$vault [get_ports vrst${vault}_n]
}
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports prst_n]
set_false_path -hold -from [get_ports prst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports vrst*_n]
set_false_path -hold -from [get_ports vrst*_n]

# Synchronizer first stages
# The APB request toggle and link request reach the core side, and the acknowledge
# toggle and link echo reach the pclk side, each through a two-flop synchronizer.
# Bound the wire to each first stage to one core period, the shorter of the two,
# and leave its hold unchecked.
set first_stages [get_pins *meta*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to $first_stages
set_false_path -hold -from [get_clocks pclk] -to $first_stages
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to $first_stages
set_false_path -hold -from [get_clocks clk_core] -to $first_stages

# Held APB request
# The bridge holds write, address and write data from before its request toggle
# until the acknowledge returns, and the register file reads them two core edges
# after the toggle. Bound them to one core period like the toggle.
set held_request [get_pins {*u_apb_bridge*req_write*/CLK *u_apb_bridge*req_addr*/CLK *u_apb_bridge*req_wdata*/CLK}]
set_max_delay 1000 -ignore_clock_latency -from $held_request -to [get_clocks clk_core]
set_false_path -hold -from $held_request -to [get_clocks clk_core]

# Held APB response
# The register file holds read data and error from before its acknowledge toggle
# until the next request, and the bridge reads them two pclk edges after the
# toggle. Bound them to one core period like the toggle.
set held_response [get_pins {*u_registers*rsp_rdata*/CLK *u_registers*rsp_error*/CLK}]
set_max_delay 1000 -ignore_clock_latency -from $held_response -to [get_clocks pclk]
set_false_path -hold -from $held_response -to [get_clocks pclk]

# Scan chain ends
# scan_en is held at 0, so the chains never shift and their ends carry no data
# for any clock. Bound them like static pins and leave their hold unchecked.
# The lanes' timing views check their chain inputs whatever scan_en is, so the
# inputs get an arrival on clk_core for those checks to count from.
set_input_delay 0 -clock clk_core [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
