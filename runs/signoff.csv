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
