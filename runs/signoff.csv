name,figure,value
vault_lane,bench_relayout_cycles,537
vault_lane,cell_area_um2,6874.78
vault_lane,core_area_um2,14357.2
vault_lane,die_area_um2,14902.4
vault_lane,excepted_endpoints,916
vault_lane,exceptions,19
vault_lane,hold_slack_ns,-0.067224
vault_lane,max_delays_ns,2.25
vault_lane,period_ns,1
vault_lane,power_mw,56.6236
vault_lane,setup_slack_ns,0.124226
vault_lane,synth_cells,37148
vault_lane,timed_endpoints,38128
vault_lane,wire_length_um,264352
