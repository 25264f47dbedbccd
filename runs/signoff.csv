name,figure,value
hxu_link,bench_exchange_cycles,298
hxu_link,bench_receive_latency,5
hxu_link,bench_send_latency,5
hxu_link,cell_area_um2,6701.42
hxu_link,core_area_um2,14069.1
hxu_link,die_area_um2,14626.7
hxu_link,excepted_endpoints,0
hxu_link,exceptions,1
hxu_link,hold_slack_ns,0.007195
hxu_link,period_ns,1
hxu_link,power_mw,54.5743
hxu_link,setup_slack_ns,0.009605
hxu_link,synth_cells,39621
hxu_link,timed_endpoints,33194
hxu_link,wire_length_um,311475
hxu_mem,bench_exchange_cycles,298
hxu_mem,bench_receive_latency,5
hxu_mem,bench_send_latency,5
hxu_mem,cell_area_um2,8196.37
hxu_mem,core_area_um2,53833.4
hxu_mem,die_area_um2,54885.6
hxu_mem,excepted_endpoints,3072
hxu_mem,exceptions,3
hxu_mem,hold_slack_ns,0.006049
hxu_mem,max_delays_ns,0.1
hxu_mem,period_ns,1
hxu_mem,power_mw,131.882
hxu_mem,setup_slack_ns,0.001161
hxu_mem,synth_cells,41923
hxu_mem,timed_endpoints,52576
hxu_mem,wire_length_um,971375
hxu_top,bench_exchange_cycles,298
hxu_top,bench_receive_latency,5
hxu_top,bench_send_latency,5
hxu_top,cell_area_um2,1844.59
hxu_top,core_area_um2,135464
hxu_top,die_area_um2,137550
hxu_top,excepted_endpoints,0
hxu_top,exceptions,1
hxu_top,hold_slack_ns,0.008916
hxu_top,period_ns,1
hxu_top,power_mw,356.712
hxu_top,setup_slack_ns,0.100627
hxu_top,synth_cells,4762
hxu_top,timed_endpoints,16016
hxu_top,wire_length_um,1.00739e+06
