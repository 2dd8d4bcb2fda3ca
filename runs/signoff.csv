name,figure,value
lpm_port,bench_home_return_cycles,383
lpm_port,bench_lane_flits_per_cycle,0.9998
lpm_port,bench_tx_latency_cycles,8
lpm_port,cell_area_um2,4775.12
lpm_port,core_area_um2,18698.8
lpm_port,die_area_um2,19340.4
lpm_port,excepted_endpoints,2277
lpm_port,exceptions,11
lpm_port,hold_slack_ns,0.005578
lpm_port,max_delays_ns,1.909
lpm_port,period_ns,0.909
lpm_port,power_mw,43.8409
lpm_port,setup_slack_ns,0.026613
lpm_port,synth_cells,19046
lpm_port,timed_endpoints,29784
lpm_port,wire_length_um,260261
