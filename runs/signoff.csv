name,figure,value
hxu_link,bench_exchange_cycles,283
hxu_link,bench_receive_latency,5
hxu_link,bench_send_latency,5
hxu_link,cell_area_um2,6638.2
hxu_link,core_area_um2,14069.1
hxu_link,die_area_um2,14626.7
hxu_link,excepted_endpoints,0
hxu_link,exceptions,1
hxu_link,hold_slack_ns,0.003788
hxu_link,period_ns,1
hxu_link,power_mw,54.7095
hxu_link,setup_slack_ns,0.01158
hxu_link,synth_cells,39107
hxu_link,timed_endpoints,33066
hxu_link,wire_length_um,312834
hxu_mem,bench_exchange_cycles,283
hxu_mem,bench_receive_latency,5
hxu_mem,bench_send_latency,5
hxu_mem,cell_area_um2,7990.31
hxu_mem,core_area_um2,53833.4
hxu_mem,die_area_um2,54885.6
hxu_mem,excepted_endpoints,0
hxu_mem,exceptions,1
hxu_mem,hold_slack_ns,0.000184
hxu_mem,period_ns,1
hxu_mem,power_mw,132.022
hxu_mem,setup_slack_ns,0.008875
hxu_mem,synth_cells,40849
hxu_mem,timed_endpoints,50252
hxu_mem,wire_length_um,916627
hxu_top,bench_exchange_cycles,283
hxu_top,bench_receive_latency,5
hxu_top,bench_send_latency,5
hxu_top,cell_area_um2,1718.98
hxu_top,core_area_um2,135277
hxu_top,die_area_um2,137218
hxu_top,excepted_endpoints,0
hxu_top,exceptions,1
hxu_top,hold_slack_ns,0.008241
hxu_top,period_ns,1
hxu_top,power_mw,357.37
hxu_top,setup_slack_ns,0.047819
hxu_top,synth_cells,4587
hxu_top,timed_endpoints,15648
hxu_top,wire_length_um,1.08181e+06
