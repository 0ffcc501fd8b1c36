name,figure,value
xpic,bench_lms_loop_cycles,7
xpic,bench_mbist_cycles,17937
xpic,bench_throughput_pct,100
xpic,bench_workload_end_ns,58522
xpic,bench_workload_start_ns,33309
xpic,cell_area_um2,1.60544e+06
xpic,core_area_um2,3.80596e+06
xpic,die_area_um2,3.89762e+06
xpic,excepted_endpoints,4646
xpic,exceptions,18
xpic,hold_slack_ns,0.057842
xpic,max_delays_ns,6.25
xpic,output_msps,160
xpic,period_ns,6.25
xpic,power_mw,207.883
xpic,setup_slack_ns,0.08541
xpic,synth_cells,103463
xpic,timed_endpoints,51378
xpic,wire_length_um,6.53736e+06
xpic_176,bench_lms_loop_cycles,7
xpic_176,bench_mbist_cycles,17937
xpic_176,bench_throughput_pct,100
xpic_176,bench_workload_end_ns,55968
xpic_176,bench_workload_start_ns,33055
xpic_176,cell_area_um2,1.63718e+06
xpic_176,core_area_um2,3.80596e+06
xpic_176,die_area_um2,3.89762e+06
xpic_176,excepted_endpoints,4646
xpic_176,exceptions,18
xpic_176,hold_slack_ns,0.119217
xpic_176,max_delays_ns,11.93
xpic_176,output_msps,176.056
xpic_176,period_ns,5.68
xpic_176,power_mw,229.404
xpic_176,setup_slack_ns,0.081082
xpic_176,synth_cells,104702
xpic_176,timed_endpoints,51378
xpic_176,wire_length_um,6.59182e+06
