name,figure,value
elver_dre,bench_read_idle_cycles,0
elver_dre,bench_relayout_cycles,537
elver_dre,cell_area_um2,14146
elver_dre,core_area_um2,189304
elver_dre,die_area_um2,191459
elver_dre,excepted_endpoints,713
elver_dre,exceptions,30
elver_dre,hold_slack_ns,-1.1e-05
elver_dre,max_delays_ns,2.25
elver_dre,period_ns,1
elver_dre,power_mw,54.9635
elver_dre,setup_slack_ns,-0.047958
elver_dre,synth_cells,71971
elver_dre,timed_endpoints,71368
elver_dre,wire_length_um,1.20431e+06
vault_lane,bench_relayout_cycles,537
vault_lane,cell_area_um2,6894.44
vault_lane,core_area_um2,14357.2
vault_lane,die_area_um2,14902.4
vault_lane,excepted_endpoints,9372
vault_lane,exceptions,19
vault_lane,hold_slack_ns,0.003238
vault_lane,max_delays_ns,2.25
vault_lane,period_ns,1
vault_lane,power_mw,57.0472
vault_lane,setup_slack_ns,0.008936
vault_lane,synth_cells,37148
vault_lane,timed_endpoints,38128
vault_lane,wire_length_um,261325
