# Bistort-DQE 2.0 flow settings: the 1.2 GHz speed grade on the 1.1 outline and pins
# The 1.0 settings with the 2.0 constraints, floorplan regions, spare cells and
# clock-tree budget.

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
set func_sdc v2_0/constraints/bistort_dqe_func.sdc
set shift_sdc v2_0/constraints/bistort_dqe_shift.sdc
set flow_sdc v2_0/constraints/bistort_dqe_flow.sdc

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
set notch_gap 0.1
set notch_pin_gap 0.2
set notch_edge_band 0.08
set notch_pin_clearance 0.08
# Macro offsets along their edges (floorplan.tcl): lane 0's survivor memory east of
# the notch's corner line, its coefficient pair above the south edge, lane 1's
# survivor memory above the notch's corner line, its coefficient pair east of the
# west edge, and the rate tables east of the west edge.
set lane0_surv_offset 2.0
set lane0_coef_offset 12.0
set lane1_surv_offset 2.0
set lane1_coef_offset 30.0
set rate_offset 20.0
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
set m7_strap {0.544 0.544 10.8 2.0}
set m8_strap {2.0 1.0 8.0 4.0}
# Each M9 pair straddles a line of the 12.5 um grid, so that every 50 um bump site
# has a strap of either net under its pad. The offset counts from the core's edge.
set m9_strap [list 4.0 1.0 12.5 [expr {12.5 - 2.5 - $core_margin}]]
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
set scan_chain_count 16
set scan_clocks {reg_clk clk}
set scan_band_height 2.16
set scan_port_buffer BUFx2_ASAP7_75t_L
set lockup_latch_cell DLLx1_ASAP7_75t_L

# Placement regions
# Each lane is a placement region beside its three macros: lane 0 over the south-east
# arm and the east side of the elbow, lane 1 over the north-west arm and the north
# side of the elbow, the shared units in the rest of the elbow. The regions keep their
# members in and let other cells in, so that the lanes share the elbow rather than
# fence it. place.tcl sizes the elbow's part of each lane from the synthesized area
# of its members: that area grows by region_growth to the routed layout (1.1: 7,560
# um2 of a lane's synthesized cells came to about 8,930 um2 routed) and fills the
# region's free rows to region_density; the macros count with their halos.
set region_type INCLUSIVE
set region_growth 1.18
set region_density 0.65

# Spare cells
# A cluster of spare cells, inputs tied low, stands at each point of a grid over the
# core, in the region that holds the point. The library has no multiplexer, so
# AO22x1 with the cluster's inverter serves as one. The flop is a scan flop on clk
# with D tied low, stitched into the chains with the rest.
set spare_pitch 17.0
set spare_cells {NAND2x1 NOR2x1 INVx2 BUFx2 AO22x1 SDFHx1}
set spare_flavor L
set spare_tie TIELOx1_ASAP7_75t_L
set spare_clock clk

# Placement
set place_density 0.68
set place_seed 1
set elbow_keepout_width 8.0
set elbow_keepout_height 12.0
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set layer_adjustment 0.25
set route_layer_adjustment 0.2
set m6_adjustment 0.1
set congestion_iterations 200
set report_path_count 20

# Clock tree and repair
set repair_corners {SS FF}
# A tighter tree bound than 1.0's 25 ps holds clk's global skew under 60 ps at SS
# (25 ps gave 64.7 ps, 15 ps 56.2 ps, 8 ps 54.3 ps and the least loop spread).
set cts_max_skew 8
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set cts_max_slew 40
set clock_latency_limit 350
set clock_spread_limit 60
# Loop registers' local skew at 833 ps: the spread of each loop's registers, which
# bounds the skew of every launch and capture pair (1.0: 30 ps, a third of a 94 ps
# loop margin that is 18 ps at 833 ps). It guards the loops' setup margin, so it is
# judged at SS; at FF, where the loops keep over 350 ps of setup slack, the spread
# is reported only. The loss after common-path pessimism removal of each loop's
# worst pairs is reported beside it.
set clock_loop_skew_limit 10.0
set clock_loop_skew_corners {SS}
set clock_loop_template_to_rate 1
set clock_loop_pair_losses 1
set setup_margin 5
# Hold margin above 1.0's 5 ps: with 5 ps the first 2.0 route kept 3.4 ps at FF.
set hold_margin 8

# Routing and fill
set droute_iterations 64
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Settings of a later release laid out with these scripts
if {[info exists ::env(FLOW_OVERRIDES)]} {
  source $::env(FLOW_OVERRIDES)
}
