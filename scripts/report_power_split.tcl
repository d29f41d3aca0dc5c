# Power of every cell under the workload's activity

# FLOW_DIR names the folder of another release's settings and common stage setup
# (v2_0/flow for release 2.0); without it the script reads those of 1.0 and 1.1.
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
source $flow_dir/settings.tcl
foreach variable {POWER_CORNER POWER_ACTIVITY} {
  if {![info exists ::env($variable)]} {
    puts "FAIL  power split: $variable is not set"
    exit 1
  }
}
set power_corner $::env(POWER_CORNER)
set activity_file $::env(POWER_ACTIVITY)
set timing_corners [list $power_corner]
source $flow_dir/common.tcl
set_thread_count 4
foreach file [list $route_dir/8_route.odb $route_dir/detail/8_route.spef $activity_file] {
  if {![file exists $file]} {
    puts "FAIL  power split: $file does not exist"
    exit 1
  }
}
read_stage $route_dir/8_route.odb $func_sdc 1
read_spef $route_dir/detail/8_route.spef
set report_dir $build/reports
file mkdir $report_dir

# Annotate the workload's activity
# The sign-off workload run leaves its activity as Tcl, which hands each pin its
# transitions per second and duty to two setters of another timer. They are
# given here as set_power_activity with the count per period of clk.
set clock_name clk
set period_seconds [expr {1e-12 * [get_property [get_clocks $clock_name] period]}]
namespace eval ::so {}
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -activity [expr {$density * $::period_seconds}] -duty $duty -clock $::clock_name
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -activity [expr {$density * $::period_seconds}] -duty $duty -clock $::clock_name
}
source $activity_file
puts "read the activity of $activity_file"

# Count the pins by the source of their activity
with_output_to_variable annotation {report_activity_annotation}
set counts [dict create]
foreach {line source count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
  dict set counts $source $count
}
set annotated [expr {[dict exists $counts user] ? [dict get $counts user] : 0}]
set pins 0
foreach count [dict values $counts] {
  incr pins $count
}
if {$pins == 0 || $annotated < 0.95 * $pins} {
  puts "FAIL  power split: $annotated of $pins pins carry the workload's activity"
  exit 1
}
puts "annotated $annotated of $pins pins"

# Write the power of each cell and the timer's own groups
set out [open $report_dir/power_$power_corner.tsv w]
puts $out "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set cells 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  puts $out [join [list [get_full_name $cell] $master {*}[sta::instance_power $cell [sta::cmd_scene]]] \t]
  incr cells
}
close $out
set out [open $report_dir/power_$power_corner.txt w]
puts $out "corner\t$power_corner"
puts $out "activity\t$activity_file"
puts $out "pins\t$pins\t$annotated"
dict for {source count} $counts {
  puts $out "source\t$source\t$count"
}
with_output_to_variable groups {report_power -format json -digits 6}
puts $out $groups
close $out
puts "wrote $report_dir/power_$power_corner.tsv and power_$power_corner.txt, $cells cells"
puts "PASS  power split: $cells cells at $power_corner"
