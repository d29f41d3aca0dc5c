# Slack through the nets of a metal-only ECO

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
source $flow_dir/settings.tcl
if {![info exists ::env(ECO_CORNER)] || $::env(ECO_CORNER) ni $repair_corners} {
  puts "FAIL  ECO paths: ECO_CORNER must name one of $repair_corners"
  exit 1
}
set eco_corner $::env(ECO_CORNER)
set net_list $::env(ECO_NETS)
set out_file $::env(ECO_PATHS)

# Time one corner in this session
set timing_corners [list $eco_corner]
source $flow_dir/common.tcl
set_thread_count 4
foreach file [list $route_dir/8_route.odb $route_dir/detail/8_route.spef $net_list] {
  if {![file exists $file]} {
    puts "FAIL  ECO paths $eco_corner: $file does not exist"
    exit 1
  }
}
read_stage $route_dir/8_route.odb $func_sdc 1
read_spef $route_dir/detail/8_route.spef

# Read the nets
set names {}
set in [open $net_list r]
while {[gets $in line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend names $line
  }
}
close $in
puts "read [llength $names] nets from $net_list"

# Report the worst setup and hold path through each net
proc slack_through {net kind} {
  set paths [find_timing_paths -through $net -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} {
    return [list none - -]
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [list [format %.1f [expr {$slack}]] $start $end]
}

set out [open $out_file w]
puts $out "corner\tnet\tsetup_ps\tsetup_start\tsetup_end\thold_ps\thold_start\thold_end"
set failures 0
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts $out "$eco_corner\t$name\tabsent\t-\t-\tabsent\t-\t-"
    continue
  }
  lassign [slack_through $net max] setup setup_start setup_end
  lassign [slack_through $net min] hold hold_start hold_end
  puts $out "$eco_corner\t$name\t$setup\t$setup_start\t$setup_end\t$hold\t$hold_start\t$hold_end"
  foreach value [list $setup $hold] {
    if {$value ne "none" && $value < 0} {
      incr failures
    }
  }
}
close $out
if {$failures} {
  puts "FAIL  ECO paths $eco_corner: $failures negative slacks, see $out_file"
  exit 1
}
puts "PASS  ECO paths $eco_corner: [llength $names] nets, no negative slack"
