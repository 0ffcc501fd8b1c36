name,figure,value
xpic,bench_lms_loop_cycles,7
xpic,bench_mbist_cycles,17937
xpic,bench_throughput_pct,100
xpic,bench_workload_end_ns,58522
xpic,bench_workload_start_ns,33309
xpic,cell_area_um2,1.62883e+06
xpic,core_area_um2,3.80596e+06
xpic,die_area_um2,3.89762e+06
xpic,excepted_endpoints,4680
xpic,exceptions,18
xpic,hold_slack_ns,0.093823
xpic,max_delays_ns,6.25
xpic,output_msps,160
xpic,period_ns,6.25
xpic,power_mw,207.629
xpic,setup_slack_ns,0.305427
xpic,synth_cells,103416
xpic,timed_endpoints,51353
xpic,wire_length_um,6.4211e+06
xpic_176,bench_lms_loop_cycles,7
xpic_176,bench_mbist_cycles,17937
xpic_176,bench_throughput_pct,100
xpic_176,bench_workload_end_ns,55968
xpic_176,bench_workload_start_ns,33055
xpic_176,cell_area_um2,1.66673e+06
xpic_176,core_area_um2,3.80596e+06
xpic_176,die_area_um2,3.89762e+06
xpic_176,excepted_endpoints,4680
xpic_176,exceptions,18
xpic_176,hold_slack_ns,0.094456
xpic_176,max_delays_ns,11.93
xpic_176,output_msps,176.056
xpic_176,period_ns,5.68
xpic_176,power_mw,231.922
xpic_176,setup_slack_ns,-0.074202
xpic_176,synth_cells,105018
xpic_176,timed_endpoints,51353
xpic_176,wire_length_um,6.73595e+06
