name,figure,value
l2c_tag_bank,bench_lookups_per_cycle,2
l2c_tag_bank,bench_mbist_cycles,2581
l2c_tag_bank,bench_probe_latency_cycles,8
l2c_tag_bank,bench_request_latency_cycles,7
l2c_tag_bank,cell_area_um2,1704.62
l2c_tag_bank,core_area_um2,9200.1
l2c_tag_bank,die_area_um2,10096.8
l2c_tag_bank,excepted_endpoints,0
l2c_tag_bank,exceptions,4
l2c_tag_bank,hold_slack_ns,0.004302
l2c_tag_bank,period_ns,1.111
l2c_tag_bank,power_mw,27.0593
l2c_tag_bank,setup_slack_ns,0.045819
l2c_tag_bank,synth_cells,11632
l2c_tag_bank,timed_endpoints,11924
l2c_tag_bank,wire_length_um,103428
moray_l2c,bench_lookups_per_cycle,2
moray_l2c,bench_mbist_cycles,2581
moray_l2c,bench_probe_latency_cycles,8
moray_l2c,bench_request_latency_cycles,7
moray_l2c,cell_area_um2,9083.78
moray_l2c,core_area_um2,84715.9
moray_l2c,die_area_um2,85030.6
moray_l2c,excepted_endpoints,166
moray_l2c,exceptions,14
moray_l2c,hold_slack_ns,0.004354
moray_l2c,max_delays_ns,3.333
moray_l2c,period_ns,1.111
moray_l2c,power_mw,139.302
moray_l2c,setup_slack_ns,0.010482
moray_l2c,synth_cells,59290
moray_l2c,timed_endpoints,55305
moray_l2c,wire_length_um,847581
