# Fill and final files

source v2_0/flow/settings.tcl
set timing_corners $repair_corners
source v2_0/flow/common.tcl
read_stage $route_dir/8_route.odb $flow_sdc 1
file mkdir $final_dir

# Fill every gap in the rows
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage $final_dir 9_final

# Write the netlist without fill
write_verilog -remove_cells $filler_cells $final_dir/$top_module.v

# Report the fill
set block [ord::get_db_block]
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
set summary [open $final_dir/summary.txt w]
puts $summary "instances [llength [$block getInsts]], fillers $fillers"
close $summary
report_design_area >> $final_dir/summary.txt
