name,figure,value
azc_part,bench_busy_end_ns,448392
azc_part,bench_busy_start_ns,20998
azc_part,bench_lanes,1
azc_part,bench_line_cycles,2048
azc_part,bench_solver_cycles,2008
azc_part,cell_area_um2,308502
azc_part,core_area_um2,852939
azc_part,die_area_um2,882441
azc_part,excepted_endpoints,0
azc_part,exceptions,3
azc_part,hold_slack_ns,0.069037
azc_part,period_ns,8.695
azc_part,power_mw,25.9114
azc_part,setup_slack_ns,0.373579
azc_part,synth_cells,15946
azc_part,timed_endpoints,9692
azc_part,wire_length_um,938766
azc_part-eco,bench_busy_end_ns,448392
azc_part-eco,bench_busy_start_ns,20998
azc_part-eco,bench_lanes,1
azc_part-eco,bench_line_cycles,2048
azc_part-eco,bench_solver_cycles,2008
azc_part-eco,cell_area_um2,302312
azc_part-eco,core_area_um2,852939
azc_part-eco,die_area_um2,882441
azc_part-eco,excepted_endpoints,0
azc_part-eco,exceptions,3
azc_part-eco,hold_slack_ns,0.056398
azc_part-eco,period_ns,8.695
azc_part-eco,power_mw,25.8082
azc_part-eco,setup_slack_ns,0.381613
azc_part-eco,synth_cells,15946
azc_part-eco,timed_endpoints,9692
azc_part-eco,wire_length_um,905588
azc_top,bench_busy_end_ns,448392
azc_top,bench_busy_start_ns,20998
azc_top,bench_lanes,1
azc_top,bench_line_cycles,2048
azc_top,bench_solver_cycles,2008
azc_top,cell_area_um2,962849
azc_top,core_area_um2,5.39004e+06
azc_top,die_area_um2,5.53161e+06
azc_top,excepted_endpoints,2308
azc_top,exceptions,25
azc_top,hold_slack_ns,0.074925
azc_top,line_cycles_times_lanes,2048
azc_top,max_delays_ns,8
azc_top,period_ns,8.695
azc_top,power_mw,175.765
azc_top,setup_slack_ns,0.269565
azc_top,solver_cycles_times_lanes,2008
azc_top,synth_cells,49327
azc_top,timed_endpoints,44866
azc_top,wire_length_um,2.68112e+06
azc_top-eco,bench_busy_end_ns,448392
azc_top-eco,bench_busy_start_ns,20998
azc_top-eco,bench_lanes,1
azc_top-eco,bench_line_cycles,2048
azc_top-eco,bench_solver_cycles,2008
azc_top-eco,cell_area_um2,933378
azc_top-eco,core_area_um2,5.39004e+06
azc_top-eco,die_area_um2,5.53161e+06
azc_top-eco,excepted_endpoints,2308
azc_top-eco,exceptions,25
azc_top-eco,hold_slack_ns,0.057709
azc_top-eco,line_cycles_times_lanes,2048
azc_top-eco,max_delays_ns,8
azc_top-eco,period_ns,8.695
azc_top-eco,power_mw,176.257
azc_top-eco,setup_slack_ns,0.115395
azc_top-eco,solver_cycles_times_lanes,2008
azc_top-eco,synth_cells,49681
azc_top-eco,timed_endpoints,44548
azc_top-eco,wire_length_um,2.83088e+06
