# Hold repair on the routed layout of release 2.2

source v2_0/flow/settings.tcl
set timing_corners $repair_corners
source v2_0/flow/common.tcl
set report_dir $route_dir/detail
set first_dir $route_dir/detail_first
read_stage $route_dir/8_detail.odb $flow_sdc 1
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $first_dir/8_route.spef
}
set block [ord::get_db_block]
file delete -force $report_dir
file mkdir $report_dir

# Note the cells and their masters before the repair
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair hold below the margin on the extracted wires
# Detailed routing takes several ps of hold from long nets that the global route
# estimated longer, so the few endpoints left under the margin get their buffers here.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
set_global_routing_layer_adjustment M6 $m6_adjustment
global_route -start_incremental -allow_congestion
repair_timing -hold -hold_margin $eco_hold_margin
keep_hold_off_loops

# List the new and resized cells
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend added $inst
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
puts "hold repair added [llength $added] cells and resized [llength $resized]"

# Legalize the new cells alone
# Every other cell is locked, so no routed cell moves.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0 || [lsearch -exact $resized $inst] >= 0} continue
  if {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the nets of the new and resized cells again
set touched {}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "routing [dict size $touched] nets again"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion.rpt
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -droute_end_iter $droute_iterations -verbose 1
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations after the hold repair: $antenna_violations"
save_stage $route_dir 8_route

# Extract and report as the detailed route does
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/8_route.spef
read_spef $report_dir/8_route.spef
report_stage $report_dir
report_layout $report_dir
