# Global routing and repair

source v2_0/flow/settings.tcl
set timing_corners $repair_corners
source v2_0/flow/common.tcl
read_stage $cts_dir/6_cts.odb $flow_sdc 1
set report_dir $route_dir/global
file delete -force $report_dir
file mkdir $report_dir

# Route signals on M2 to M7 and leave M8 and M9 to the grid
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment

# Keep less of M6 in reserve
# Over the SRAMs M6 is the only layer that runs east to west, and it carries few
# vias, so its full reserve left the rate tables' column over capacity.
set_global_routing_layer_adjustment M6 $m6_adjustment
global_route -allow_congestion -congestion_report_file $report_dir/congestion_first.rpt

# Repair on the routes and route again
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
keep_hold_off_loops
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -allow_congestion -congestion_iterations $congestion_iterations -congestion_report_file $report_dir/congestion.rpt

# Check antennas on the routes
# The kit's technology LEF states no antenna rules and the library has no diode,
# so a violation here stops the stage rather than being repaired.
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations on the global routes: $antenna_violations"
if {$antenna_violations > 0} {
  error "antenna violations on the global routes: $antenna_violations"
}

save_stage $route_dir 7_global

# Report the stage
estimate_parasitics -global_routing
report_stage $report_dir
