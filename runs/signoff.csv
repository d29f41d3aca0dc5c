name,figure,value
bistort_dqe,bench_lane_block_cycles,1190
bistort_dqe,cell_area_um2,18591.3
bistort_dqe,core_area_um2,52806.7
bistort_dqe,die_area_um2,53804
bistort_dqe,excepted_endpoints,320
bistort_dqe,exceptions,10
bistort_dqe,hold_slack_ns,0.005026
bistort_dqe,max_delays_ns,10.909
bistort_dqe,period_ns,0.909
bistort_dqe,power_mw,72.5258
bistort_dqe,setup_slack_ns,0.027325
bistort_dqe,synth_cells,104721
bistort_dqe,timed_endpoints,86610
bistort_dqe,wire_length_um,836853
