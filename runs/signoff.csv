name,figure,value
bistort_dqe,bench_lane_block_cycles,1190
bistort_dqe,cell_area_um2,18657
bistort_dqe,core_area_um2,52806.7
bistort_dqe,die_area_um2,53804
bistort_dqe,excepted_endpoints,206
bistort_dqe,exceptions,8
bistort_dqe,hold_slack_ns,0.004451
bistort_dqe,max_delays_ns,0.909
bistort_dqe,period_ns,0.909
bistort_dqe,power_mw,70.3722
bistort_dqe,setup_slack_ns,0.028526
bistort_dqe,synth_cells,105841
bistort_dqe,timed_endpoints,86626
bistort_dqe,wire_length_um,846658
bistort_dqe_1_1,bench_lane_block_cycles,1190
bistort_dqe_1_1,cell_area_um2,18667
bistort_dqe_1_1,core_area_um2,52806.7
bistort_dqe_1_1,die_area_um2,53804
bistort_dqe_1_1,excepted_endpoints,206
bistort_dqe_1_1,exceptions,8
bistort_dqe_1_1,hold_slack_ns,0.004334
bistort_dqe_1_1,max_delays_ns,0.909
bistort_dqe_1_1,period_ns,0.909
bistort_dqe_1_1,power_mw,70.3754
bistort_dqe_1_1,setup_slack_ns,0.0286
bistort_dqe_1_1,synth_cells,106252
bistort_dqe_1_1,timed_endpoints,86658
bistort_dqe_1_1,wire_length_um,848502
bistort_dqe_2_0,bench_lane_block_cycles,1190
bistort_dqe_2_0,cell_area_um2,19358.8
bistort_dqe_2_0,core_area_um2,52806.7
bistort_dqe_2_0,die_area_um2,53804
bistort_dqe_2_0,excepted_endpoints,206
bistort_dqe_2_0,exceptions,8
bistort_dqe_2_0,hold_slack_ns,0.006232
bistort_dqe_2_0,max_delays_ns,0.833
bistort_dqe_2_0,period_ns,0.833
bistort_dqe_2_0,power_mw,77.7577
bistort_dqe_2_0,setup_slack_ns,0.016833
bistort_dqe_2_0,synth_cells,108870
bistort_dqe_2_0,timed_endpoints,86936
bistort_dqe_2_0,wire_length_um,831730
bistort_dqe_2_1,bench_lane_block_cycles,1190
bistort_dqe_2_1,cell_area_um2,19358.8
bistort_dqe_2_1,core_area_um2,52806.7
bistort_dqe_2_1,die_area_um2,53804
bistort_dqe_2_1,excepted_endpoints,206
bistort_dqe_2_1,exceptions,8
bistort_dqe_2_1,hold_slack_ns,0.006232
bistort_dqe_2_1,max_delays_ns,0.833
bistort_dqe_2_1,period_ns,0.833
bistort_dqe_2_1,power_mw,77.7583
bistort_dqe_2_1,setup_slack_ns,0.01676
bistort_dqe_2_1,synth_cells,108477
bistort_dqe_2_1,timed_endpoints,86940
bistort_dqe_2_1,wire_length_um,832365
bistort_dqe_2_2,bench_lane_block_cycles,1189
bistort_dqe_2_2,cell_area_um2,21522.6
bistort_dqe_2_2,core_area_um2,52806.7
bistort_dqe_2_2,die_area_um2,53804
bistort_dqe_2_2,excepted_endpoints,206
bistort_dqe_2_2,exceptions,8
bistort_dqe_2_2,hold_slack_ns,0.005162
bistort_dqe_2_2,max_delays_ns,0.833
bistort_dqe_2_2,period_ns,0.833
bistort_dqe_2_2,power_mw,78.0344
bistort_dqe_2_2,setup_slack_ns,0.01615
bistort_dqe_2_2,synth_cells,116341
bistort_dqe_2_2,timed_endpoints,102258
bistort_dqe_2_2,wire_length_um,928941
