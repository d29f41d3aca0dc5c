# Block views

source flow/settings.tcl
set timing_corners [list $::env(VIEW_CORNER)]
source flow/common.tcl
set views_dir $build/views
file mkdir $views_dir

# Drop the ports' driving cells from the constraints
# A timing view would count the clock port's driving cell into every arc, so the
# views are written from a copy of the functional constraints without it.
set view_sdc $views_dir/$top_module.sdc
set in [open $func_sdc]
set out [open $view_sdc w]
foreach line [split [read $in] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $out $line
  }
}
close $in
close $out

read_stage $final_dir/9_final.odb $view_sdc 1

# Read the extracted wires
set spef $views_dir/$top_module.spef
if {$::env(VIEW_PARTS) eq "abstract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# Write the abstract, netlist and constraints, or the timing view of one corner
if {$::env(VIEW_PARTS) eq "abstract"} {
  write_abstract_lef $views_dir/$top_module.lef
  write_verilog -remove_cells $filler_cells $views_dir/$top_module.v
  write_sdc $views_dir/${top_module}_written.sdc
} else {
  write_timing_model -library_name ${top_module}_$::env(VIEW_CORNER) $views_dir/${top_module}_$::env(VIEW_CORNER).lib
}
