# Worst setup endpoints of a placed stage

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
set_thread_count 4
set stage_db $::env(STAGE_DB)
set out_file $::env(STAGE_ENDPOINTS)
set count [expr {[info exists ::env(STAGE_ENDPOINT_COUNT)] ? $::env(STAGE_ENDPOINT_COUNT) : 20000}]
if {![file exists $stage_db]} {
  puts "FAIL  stage endpoints: $stage_db does not exist"
  exit 1
}

# Time the stage on estimated wires, with ideal clocks before the tree
read_stage $stage_db
estimate_parasitics -placement
puts "timing $stage_db with [file tail $func_sdc], period [get_property [get_clocks clk] period] ps"

# Write one line for each endpoint's worst path, in the layout of sign-off's tables
set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set out [open $out_file w]
foreach end $ends {
  set points [$end points]
  set start [get_full_name [[lindex $points 0] pin]]
  set finish [get_full_name [[lindex $points end] pin]]
  puts $out [format "slack\tmax\tclk\tstage\t%.6f\t%s\t%s" [expr {[$end slack] * 1e9}] $finish $start]
}
close $out
puts "wrote [llength $ends] endpoints to $out_file"
if {[llength $ends] == 0} {
  puts "FAIL  stage endpoints: no constrained path"
  exit 1
}
