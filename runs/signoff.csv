name,figure,value
rsi_line_group,bench_cycles,38983
rsi_line_group,bench_throughput_deep_pct,92.04
rsi_line_group,bench_throughput_pct,100
rsi_line_group,cell_area_um2,4975.26
rsi_line_group,core_area_um2,13749.1
rsi_line_group,die_area_um2,14271.5
rsi_line_group,excepted_endpoints,224
rsi_line_group,exceptions,8
rsi_line_group,hold_slack_ns,0.001404
rsi_line_group,max_delays_ns,2
rsi_line_group,period_ns,1
rsi_line_group,power_mw,33.6957
rsi_line_group,setup_slack_ns,0.075559
rsi_line_group,synth_cells,32241
rsi_line_group,timed_endpoints,23944
rsi_line_group,wire_length_um,171548
rsi_top,bench_cycles,38983
rsi_top,bench_throughput_deep_pct,92.04
rsi_top,bench_throughput_pct,100
rsi_top,cell_area_um2,8642.31
rsi_top,core_area_um2,121785
rsi_top,die_area_um2,125011
rsi_top,excepted_endpoints,1040
rsi_top,exceptions,18
rsi_top,hold_slack_ns,0.005766
rsi_top,max_delays_ns,4.4
rsi_top,multicycles,7
rsi_top,period_ns,1
rsi_top,power_mw,201.965
rsi_top,setup_slack_ns,0.020937
rsi_top,synth_cells,56492
rsi_top,timed_endpoints,40486
rsi_top,wire_length_um,611449
