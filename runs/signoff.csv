name,figure,value
xpic,bench_lms_loop_cycles,7
xpic,bench_mbist_cycles,17937
xpic,bench_throughput_pct,100
xpic,bench_workload_end_ns,58522
xpic,bench_workload_start_ns,33309
xpic,cell_area_um2,1.61505e+06
xpic,core_area_um2,3.80596e+06
xpic,die_area_um2,3.89762e+06
xpic,excepted_endpoints,4654
xpic,exceptions,18
xpic,hold_slack_ns,0.103955
xpic,max_delays_ns,6.25
xpic,output_msps,160
xpic,period_ns,6.25
xpic,power_mw,207.125
xpic,setup_slack_ns,0.170771
xpic,synth_cells,103598
xpic,timed_endpoints,51380
xpic,wire_length_um,6.4189e+06
xpic_176,bench_lms_loop_cycles,7
xpic_176,bench_mbist_cycles,17937
xpic_176,bench_throughput_pct,100
xpic_176,bench_workload_end_ns,55968
xpic_176,bench_workload_start_ns,33055
xpic_176,cell_area_um2,1.66151e+06
xpic_176,core_area_um2,3.80596e+06
xpic_176,die_area_um2,3.89762e+06
xpic_176,excepted_endpoints,4654
xpic_176,exceptions,18
xpic_176,hold_slack_ns,0.093323
xpic_176,max_delays_ns,11.93
xpic_176,output_msps,176.056
xpic_176,period_ns,5.68
xpic_176,power_mw,229.985
xpic_176,setup_slack_ns,-0.116056
xpic_176,synth_cells,105356
xpic_176,timed_endpoints,51380
xpic_176,wire_length_um,6.61454e+06
