# Bistort-DQE flow settings

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner SS
set threshold_flavors {LVT SLVT}
set driver_flavor RVT
set macro_masters {fakeram_256x64 fakeram_256x128}
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  ICG*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
  *_ASAP7_75t_R
}
set synthesis_dont_use {SDF*}
set thread_count 8

# Synthesis
set top_module bistort_dqe
set func_sdc constraints/bistort_dqe_func.sdc
set shift_sdc constraints/bistort_dqe_shift.sdc

# Floorplan
set die_width 232.0
set die_height 232.0
set notch_width 116.0
set notch_height 116.0
set core_margin 1.08
set utilization_target 62
set utilization_tolerance 6
set macro_channel 10.0
set macro_halo 2.0
set macro_grid_x 0.432
set macro_grid_y 2.16
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_span_coef 96.0
set pin_span_result 100.0
set pin_span_south 90.0

# Power grid
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.544 21.6 2.0}
set m8_strap {1.6 1.6 27.0 4.0}
set m9_strap {1.6 1.6 27.0 4.0}
set grid_pin_layer M9

# Scan
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set scan_enable_port scan_en
set synchronizer_registers {meta stable}

# Placement
set place_density 0.68
set place_seed 1
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set layer_adjustment 0.25
set report_path_count 20
