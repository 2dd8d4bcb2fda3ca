name,figure,value
brezno_lpm,bench_home_return_cycles,383
brezno_lpm,bench_lane_flits_per_cycle,0.9998
brezno_lpm,bench_tx_latency_cycles,8
brezno_lpm,cell_area_um2,12883.5
brezno_lpm,core_area_um2,176639
brezno_lpm,die_area_um2,177601
brezno_lpm,hold_slack_ns,0.006
brezno_lpm,period_ns,0.909
brezno_lpm,power_mw,70.6437
brezno_lpm,setup_slack_ns,0.012658
brezno_lpm,synth_cells,40913
brezno_lpm,wire_length_um,1.62677e+06
lpm_port,bench_home_return_cycles,382
lpm_port,bench_lane_flits_per_cycle,0.9998
lpm_port,bench_tx_latency_cycles,8
lpm_port,cell_area_um2,4897.76
lpm_port,core_area_um2,18698.8
lpm_port,die_area_um2,19340.4
lpm_port,excepted_endpoints,2304
lpm_port,exceptions,11
lpm_port,hold_slack_ns,0.008372
lpm_port,max_delays_ns,0.909
lpm_port,period_ns,0.909
lpm_port,power_mw,44.0928
lpm_port,setup_slack_ns,0.019873
lpm_port,synth_cells,19116
lpm_port,timed_endpoints,29926
lpm_port,wire_length_um,263009
