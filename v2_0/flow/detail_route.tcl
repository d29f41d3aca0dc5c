# Detailed routing

source v2_0/flow/settings.tcl
set timing_corners $repair_corners
source v2_0/flow/common.tcl
read_stage $route_dir/7_global.odb $flow_sdc 1
set report_dir $route_dir/detail
file delete -force $report_dir
file mkdir $report_dir

# Route globally as the judged stage did, then in detail
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
set_global_routing_layer_adjustment M6 $m6_adjustment
global_route -allow_congestion -congestion_iterations $congestion_iterations
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -droute_end_iter $droute_iterations -verbose 1

# Check antennas on the routed wires
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations on the detailed routes: $antenna_violations"

save_stage $route_dir 8_route

# Report the stage on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/8_route.spef
read_spef $report_dir/8_route.spef
report_stage $report_dir
report_layout $report_dir
