name,figure,value
prach,bench_cycles,1.31414e+06
prach,bench_occasion_cycles,185585
prach,bench_points_per_cycle,2
prach,cell_area_um2,15561.5
prach,core_area_um2,51739.7
prach,die_area_um2,53740.6
prach,excepted_endpoints,844
prach,exceptions,15
prach,hold_slack_ns,0.00385
prach,max_delays_ns,10.8138
prach,occasion_cycles_at_two_points,185585
prach,period_ns,0.8138
prach,power_mw,89.3718
prach,setup_slack_ns,0.023995
prach,synth_cells,85765
prach,timed_endpoints,72910
prach,wire_length_um,756581
prach_dense,bench_cycles,1.31414e+06
prach_dense,bench_occasion_cycles,185585
prach_dense,bench_points_per_cycle,2
prach_dense,cell_area_um2,15687.3
prach_dense,core_area_um2,45276.1
prach_dense,die_area_um2,47149.1
prach_dense,excepted_endpoints,844
prach_dense,exceptions,15
prach_dense,hold_slack_ns,0.005101
prach_dense,max_delays_ns,10.8138
prach_dense,occasion_cycles_at_two_points,185585
prach_dense,period_ns,0.8138
prach_dense,power_mw,89.8698
prach_dense,setup_slack_ns,0.02962
prach_dense,synth_cells,86285
prach_dense,timed_endpoints,73194
prach_dense,wire_length_um,804123
prach_dense_eco2,bench_cycles,1.31414e+06
prach_dense_eco2,bench_occasion_cycles,185585
prach_dense_eco2,bench_points_per_cycle,2
prach_dense_eco2,cell_area_um2,15687.3
prach_dense_eco2,core_area_um2,45276.1
prach_dense_eco2,die_area_um2,47149.1
prach_dense_eco2,excepted_endpoints,844
prach_dense_eco2,exceptions,15
prach_dense_eco2,hold_slack_ns,0.005101
prach_dense_eco2,max_delays_ns,10.8138
prach_dense_eco2,occasion_cycles_at_two_points,185585
prach_dense_eco2,period_ns,0.8138
prach_dense_eco2,power_mw,89.8703
prach_dense_eco2,setup_slack_ns,0.027006
prach_dense_eco2,synth_cells,86177
prach_dense_eco2,timed_endpoints,73194
prach_dense_eco2,wire_length_um,804869
prach_dense_eco3,bench_cycles,1.31414e+06
prach_dense_eco3,bench_occasion_cycles,185585
prach_dense_eco3,bench_points_per_cycle,2
prach_dense_eco3,cell_area_um2,15687.3
prach_dense_eco3,core_area_um2,45276.1
prach_dense_eco3,die_area_um2,47149.1
prach_dense_eco3,excepted_endpoints,840
prach_dense_eco3,exceptions,15
prach_dense_eco3,hold_slack_ns,0.005101
prach_dense_eco3,max_delays_ns,10.8138
prach_dense_eco3,occasion_cycles_at_two_points,185585
prach_dense_eco3,period_ns,0.8138
prach_dense_eco3,power_mw,89.8703
prach_dense_eco3,setup_slack_ns,0.027007
prach_dense_eco3,synth_cells,86331
prach_dense_eco3,timed_endpoints,73190
prach_dense_eco3,wire_length_um,804878
prach_eco1,bench_cycles,1.31414e+06
prach_eco1,bench_occasion_cycles,185585
prach_eco1,bench_points_per_cycle,2
prach_eco1,cell_area_um2,15632.1
prach_eco1,core_area_um2,51739.7
prach_eco1,die_area_um2,53740.6
prach_eco1,excepted_endpoints,844
prach_eco1,exceptions,15
prach_eco1,hold_slack_ns,0.003832
prach_eco1,max_delays_ns,10.8138
prach_eco1,occasion_cycles_at_two_points,185585
prach_eco1,period_ns,0.8138
prach_eco1,power_mw,89.5315
prach_eco1,setup_slack_ns,0.022999
prach_eco1,synth_cells,86285
prach_eco1,timed_endpoints,73194
prach_eco1,wire_length_um,763328
