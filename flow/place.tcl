# Placement

source flow/common.tcl
read_stage $floorplan_dir/3_grid.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment

# Buffer the ports
buffer_ports

# Keep cells out of the elbow's inner corner
# Every wire between the two arms turns at the notch's corner, and its gcells went
# over their tracks once cells filled the corner. A soft blockage leaves them to the
# wires, while repair may still put buffers there.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set corner_x [expr {$x - [ord::microns_to_dbu $core_margin]}]
    set corner_y [expr {$y - [ord::microns_to_dbu $core_margin]}]
  }
}
set keepout [odb::dbBlockage_create $block \
  [expr {$corner_x - [ord::microns_to_dbu $elbow_keepout_width]}] \
  [expr {$corner_y - [ord::microns_to_dbu $elbow_keepout_height]}] $corner_x $corner_y]
$keepout setSoft
puts [format "elbow keep-out %.3f x %.3f um below and left of (%.3f, %.3f)" $elbow_keepout_width \
  $elbow_keepout_height [ord::dbu_to_microns $corner_x] [ord::dbu_to_microns $corner_y]]

# Place globally by timing and congestion
# Without the congestion aim the elbow of the L, which every wire between its
# two arms passes, kept a few global-route edges over capacity.
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Repair slew, load and fanout
# Case analysis holds scan_en, whose net reaches every scan flop, so its port is
# buffered too.
estimate_parasitics -placement
if {[llength [info procs repair_held_ports]]} {
  repair_held_ports
} else {
  repair_design
}

# Legalize
detailed_placement
check_placement -verbose

save_stage $place_dir 4_place

# Report placed area and timing
estimate_parasitics -placement
set summary $place_dir/summary.txt
set out [open $summary w]
set block [ord::get_db_block]
set macros [llength [lsearch -all -inline [lmap inst [$block getInsts] { [$inst getMaster] isBlock }] 1]]
puts $out "instances [llength [$block getInsts]], macros $macros"
close $out
report_design_area >> $summary
report_worst_slack -max -digits 1 >> $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_checks -path_delay max -sort_by_slack -group_path_count $report_path_count -format full_clock -fields {slew capacitance fanout} -digits 1 > $place_dir/setup_paths.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 200 -format end -digits 1 > $place_dir/setup_ends.rpt
report_checks -path_delay min -sort_by_slack -group_path_count $report_path_count -digits 1 > $place_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $place_dir/electrical.rpt
