name,figure,value
fdeq_part,bench_bin_latency_cycles,13
fdeq_part,bench_block_interval_cycles,256
fdeq_part,bench_rotation_latency_cycles,13
fdeq_part,cell_area_um2,7900.71
fdeq_part,core_area_um2,18517.8
fdeq_part,die_area_um2,19110.3
fdeq_part,excepted_endpoints,0
fdeq_part,exceptions,2
fdeq_part,hold_slack_ns,0.009148
fdeq_part,period_ns,1
fdeq_part,power_mw,126.217
fdeq_part,setup_slack_ns,0.007483
fdeq_part,synth_cells,52664
fdeq_part,timed_endpoints,22410
fdeq_part,wire_length_um,295969
fdeq_top,bench_bin_latency_cycles,13
fdeq_top,bench_block_interval_cycles,256
fdeq_top,bench_rotation_latency_cycles,13
fdeq_top,cell_area_um2,2911.2
fdeq_top,core_area_um2,139247
fdeq_top,die_area_um2,140899
fdeq_top,excepted_endpoints,1744
fdeq_top,exceptions,16
fdeq_top,hold_slack_ns,0.021018
fdeq_top,max_delays_ns,1
fdeq_top,period_ns,1
fdeq_top,power_mw,763.902
fdeq_top,setup_slack_ns,0.011045
fdeq_top,synth_cells,11756
fdeq_top,timed_endpoints,12748
fdeq_top,wire_length_um,430440
fdeq_top_p8,bench_bin_latency_cycles,13
fdeq_top_p8,bench_block_interval_cycles,256
fdeq_top_p8,bench_rotation_latency_cycles,13
fdeq_top_p8,cell_area_um2,3811.46
fdeq_top_p8,core_area_um2,186484
fdeq_top_p8,die_area_um2,188446
fdeq_top_p8,excepted_endpoints,1768
fdeq_top_p8,exceptions,16
fdeq_top_p8,hold_slack_ns,0.018361
fdeq_top_p8,max_delays_ns,1
fdeq_top_p8,period_ns,1
fdeq_top_p8,power_mw,1019.78
fdeq_top_p8,setup_slack_ns,0.017906
fdeq_top_p8,synth_cells,13000
fdeq_top_p8,timed_endpoints,15630
fdeq_top_p8,wire_length_um,643469
