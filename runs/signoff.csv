name,figure,value
csx_part,bench_slots_per_tone,72
csx_part,bench_workload_from_ns,304.6
csx_part,bench_workload_to_ns,4121.6
csx_part,cell_area_um2,10743.1
csx_part,core_area_um2,28424.1
csx_part,die_area_um2,28802.4
csx_part,excepted_endpoints,48
csx_part,exceptions,10
csx_part,hold_slack_ns,0.002565
csx_part,period_ns,0.709
csx_part,power_mw,88.6756
csx_part,setup_slack_ns,0.001405
csx_part,synth_cells,60068
csx_part,timed_endpoints,108516
csx_part,wire_length_um,499161
csx_top,bench_rate_frame_cycles_16,96
csx_top,bench_rate_frame_cycles_256,1536
csx_top,bench_rate_frame_cycles_4,24
csx_top,bench_rate_tone_cycles_16,24
csx_top,bench_rate_tone_cycles_256,24
csx_top,bench_rate_tone_cycles_4,24
csx_top,bench_read_latency,6
csx_top,bench_slots_per_tone,72
csx_top,cell_area_um2,8537.38
csx_top,core_area_um2,191343
csx_top,die_area_um2,195377
csx_top,excepted_endpoints,838
csx_top,exceptions,50
csx_top,hold_slack_ns,0.003953
csx_top,max_delays_ns,10.709
csx_top,period_ns,0.709
csx_top,power_mw,417.526
csx_top,setup_slack_ns,0
csx_top,synth_cells,32930
csx_top,timed_endpoints,86800
csx_top,wire_length_um,1.35652e+06
