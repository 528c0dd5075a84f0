name,figure,value
rsp_lane,bench_beat_rate_pct,100
rsp_lane,bench_cycles,1998
rsp_lane,bench_fragment_rate_pct,100
rsp_lane,bench_idle_end_ns,3737
rsp_lane,bench_idle_start_ns,1007
rsp_lane,bench_latency_cycles,20
rsp_lane,bench_load_end_ns,3038
rsp_lane,bench_load_start_ns,1220
rsp_lane,bench_one_bank_rate_pct,100
rsp_lane,bench_packet_rate_pct,50
rsp_lane,bench_repeat_rate_pct,100
rsp_lane,bench_two_beat_rate_pct,100
rsp_lane,cell_area_um2,9134.75
rsp_lane,core_area_um2,25938
rsp_lane,die_area_um2,26652.8
rsp_lane,excepted_endpoints,0
rsp_lane,exceptions,4
rsp_lane,hold_slack_ns,0.011322
rsp_lane,period_ns,0.909
rsp_lane,power_mw,51.9503
rsp_lane,setup_slack_ns,0.048859
rsp_lane,synth_cells,51126
rsp_lane,timed_endpoints,54264
rsp_lane,wire_length_um,390166
rsp_top,bench_beat_rate_pct,100
rsp_top,bench_cycles,1998
rsp_top,bench_fragment_rate_pct,100
rsp_top,bench_idle_end_ns,3737
rsp_top,bench_idle_start_ns,1007
rsp_top,bench_latency_cycles,20
rsp_top,bench_load_end_ns,3038
rsp_top,bench_load_start_ns,1220
rsp_top,bench_one_bank_rate_pct,100
rsp_top,bench_packet_rate_pct,50
rsp_top,bench_repeat_rate_pct,100
rsp_top,bench_two_beat_rate_pct,100
rsp_top,cell_area_um2,15470.4
rsp_top,core_area_um2,96097.4
rsp_top,die_area_um2,214764
rsp_top,excepted_endpoints,722
rsp_top,exceptions,13
rsp_top,hold_slack_ns,0.007861
rsp_top,max_delays_ns,14.091
rsp_top,period_ns,0.909
rsp_top,power_mw,251.018
rsp_top,setup_slack_ns,0.031603
rsp_top,synth_cells,75402
rsp_top,timed_endpoints,89793
rsp_top,wire_length_um,1.41744e+06
