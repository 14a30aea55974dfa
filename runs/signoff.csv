name,figure,value
elver_dre,bench_read_idle_cycles,0
elver_dre,bench_relayout_cycles,537
elver_dre,cell_area_um2,13983.5
elver_dre,core_area_um2,189304
elver_dre,die_area_um2,191459
elver_dre,excepted_endpoints,713
elver_dre,exceptions,30
elver_dre,hold_slack_ns,0.002793
elver_dre,max_delays_ns,2.25
elver_dre,period_ns,1
elver_dre,power_mw,509.156
elver_dre,setup_slack_ns,-0.011724
elver_dre,synth_cells,71969
elver_dre,timed_endpoints,71372
elver_dre,wire_length_um,1.06462e+06
vault_lane,bench_relayout_cycles,537
vault_lane,cell_area_um2,6894.33
vault_lane,core_area_um2,14357.2
vault_lane,die_area_um2,14902.4
vault_lane,excepted_endpoints,9372
vault_lane,exceptions,19
vault_lane,hold_slack_ns,0.002441
vault_lane,max_delays_ns,2.25
vault_lane,period_ns,1
vault_lane,power_mw,57.045
vault_lane,setup_slack_ns,0.012034
vault_lane,synth_cells,37148
vault_lane,timed_endpoints,38128
vault_lane,wire_length_um,261291
