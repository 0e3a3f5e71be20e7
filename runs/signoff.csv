name,figure,value
tte_pipe,bench_cycles,4000
tte_pipe,bench_line_rate_70_pct,113.76
tte_pipe,bench_line_rate_pct,108.38
tte_pipe,bench_workload_end_ns,6990.5
tte_pipe,bench_workload_start_ns,4278.5
tte_pipe,cell_area_um2,15043.4
tte_pipe,core_area_um2,25279.7
tte_pipe,die_area_um2,26711.6
tte_pipe,excepted_endpoints,0
tte_pipe,exceptions,9
tte_pipe,hold_slack_ns,0.007515
tte_pipe,period_ns,0.678
tte_pipe,power_mw,39.8745
tte_pipe,setup_slack_ns,0.018639
tte_pipe,synth_cells,77891
tte_pipe,timed_endpoints,135966
tte_pipe,wire_length_um,811947
tte_top,bench_cycles,4000
tte_top,bench_line_rate_70_pct,113.76
tte_top,bench_line_rate_pct,108.38
tte_top,bench_workload_end_ns,6990.5
tte_top,bench_workload_start_ns,4278.5
tte_top,cell_area_um2,9939.42
tte_top,core_area_um2,163424
tte_top,die_area_um2,165179
tte_top,excepted_endpoints,678
tte_top,exceptions,17
tte_top,hold_slack_ns,0.003633
tte_top,max_delays_ns,0.678
tte_top,period_ns,0.678
tte_top,power_mw,221.869
tte_top,setup_slack_ns,0.011175
tte_top,synth_cells,44360
tte_top,timed_endpoints,105792
tte_top,wire_length_um,1.09009e+06
