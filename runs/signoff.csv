name,figure,value
tte_pipe,bench_cycles,4000
tte_pipe,bench_line_rate_70_pct,113.76
tte_pipe,bench_line_rate_pct,108.38
tte_pipe,bench_workload_end_ns,6990.5
tte_pipe,bench_workload_start_ns,4278.5
tte_pipe,cell_area_um2,15456.5
tte_pipe,core_area_um2,25969
tte_pipe,die_area_um2,27419
tte_pipe,excepted_endpoints,0
tte_pipe,exceptions,9
tte_pipe,hold_slack_ns,0.008067
tte_pipe,period_ns,0.678
tte_pipe,power_mw,49.6282
tte_pipe,setup_slack_ns,0.013818
tte_pipe,synth_cells,82502
tte_pipe,timed_endpoints,135951
tte_pipe,wire_length_um,825255
tte_top,bench_cycles,4000
tte_top,bench_line_rate_70_pct,113.76
tte_top,bench_line_rate_pct,108.38
tte_top,bench_workload_end_ns,6990.5
tte_top,bench_workload_start_ns,4278.5
tte_top,cell_area_um2,9891.6
tte_top,core_area_um2,166849
tte_top,die_area_um2,168622
tte_top,excepted_endpoints,678
tte_top,exceptions,17
tte_top,hold_slack_ns,0.003584
tte_top,max_delays_ns,0.678
tte_top,period_ns,0.678
tte_top,power_mw,263.132
tte_top,setup_slack_ns,0.007419
tte_top,synth_cells,44183
tte_top,timed_endpoints,105654
tte_top,wire_length_um,1.11925e+06
