name,figure,value
csx_part,bench_slots_per_tone,72
csx_part,bench_workload_from_ns,335.8
csx_part,bench_workload_to_ns,4152.8
csx_part,cell_area_um2,11890.3
csx_part,core_area_um2,30170.1
csx_part,die_area_um2,30562.9
csx_part,excepted_endpoints,48
csx_part,exceptions,10
csx_part,hold_slack_ns,0.000942
csx_part,period_ns,0.709
csx_part,power_mw,92.4676
csx_part,setup_slack_ns,0.002464
csx_part,synth_cells,66723
csx_part,timed_endpoints,120409
csx_part,wire_length_um,584298
csx_top,bench_read_latency,6
csx_top,bench_slots_per_tone,72
csx_top,cell_area_um2,8893.81
csx_top,core_area_um2,191343
csx_top,die_area_um2,195377
csx_top,excepted_endpoints,838
csx_top,exceptions,50
csx_top,hold_slack_ns,0.003598
csx_top,max_delays_ns,10.709
csx_top,period_ns,0.709
csx_top,power_mw,434.014
csx_top,setup_slack_ns,0
csx_top,synth_cells,32828
csx_top,timed_endpoints,87931
csx_top,wire_length_um,1.37694e+06
