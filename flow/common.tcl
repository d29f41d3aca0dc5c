# Common stage setup

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $thread_count

set build $::env(FLOW_BUILD)
set synth_dir $build/synth
set floorplan_dir $build/floorplan
set place_dir $build/place

# Read technology and cells
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}

# Read the design of a stage
proc read_stage {odb} {
  global func_sdc platform_dir dont_use_cells
  read_db $odb
  read_sdc $func_sdc
  source $platform_dir/setRC.tcl
  source flow/rc.tcl
  set_dont_use $dont_use_cells
}

# Save the design of a stage
proc save_stage {dir name} {
  file mkdir $dir
  write_db $dir/$name.odb
  write_def $dir/$name.def
}
