# Shift-mode hold exceptions

# FLOW_DIR names the folder of another release's settings and common stage setup
# (v2_0/flow for release 2.0); without it the script reads those of 1.0 and 1.1.
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
source $flow_dir/settings.tcl
set timing_corners [list FF]
source $flow_dir/common.tcl
set sdc [expr {[info exists ::env(SHIFT_HOLD_SDC)] ? $::env(SHIFT_HOLD_SDC) : $shift_sdc}]
read_stage $route_dir/8_route.odb $sdc 1
puts "read $sdc"

# Gather the false paths as the timer holds them
set written $route_dir/shift_holds.sdc
write_sdc $written
set channel [open $written]
set text [string map {"\\\n" " "} [read $channel]]
close $channel
set statements [regexp -all -inline -line {^set_false_path .*$} $text]
puts "found [llength $statements] false paths"

# Judge every excepted endpoint
# A scan flop's D may drop hold only where the enable is held high, so that the flop
# takes its scan input. Any other endpoint must be a synchronizer's first stage, which
# is not on a chain.
set failed 0
set idle_data 0
set sync_first 0
if {[llength $statements] == 0} {
  puts "FAIL  no false path found in $sdc"
  incr failed
}
foreach statement $statements {
  if {![string match "*-hold*" $statement] || ![regexp -- {-from \[get_clocks \{\w+\}\]} $statement]} {
    puts "FAIL  not a hold exception from a clock: [string range $statement 0 120]"
    incr failed
    continue
  }
  set names [regexp -all -inline {get_pins \{[^\}]+\}} $statement]
  if {[llength $names] == 0} {
    puts "FAIL  no endpoint pins: [string range $statement 0 120]"
    incr failed
    continue
  }
  foreach name $names {
    set pin_name [string range $name 10 end-1]
    set pin [get_pins $pin_name]
    set cell [lindex [get_cells -of_objects $pin] 0]
    set cell_name [get_full_name $cell]
    set enable [get_pins -quiet "$cell_name/SE"]
    if {[llength $enable] == 1} {
      set value [sta::pin_sim_logic_value $enable]
      if {[string match "*/D" $pin_name] && $value eq "1"} {
        incr idle_data
      } else {
        puts "FAIL  $pin_name: scan enable is $value, so D is captured"
        incr failed
      }
    } elseif {[string match "*_sync.meta*" $cell_name] && [llength [get_pins -quiet "$cell_name/SI"]] == 0} {
      incr sync_first
    } else {
      puts "FAIL  $pin_name: neither a held scan flop nor a synchronizer's first stage"
      incr failed
    }
  }
}
puts "scan flops with the enable held high: $idle_data, synchronizer first stages: $sync_first"

# Keep the lockup crossing timed
with_output_to_variable lockup [list report_checks -path_delay min -through [get_pins scan_lockup_*/Q] -digits 1]
if {[regexp {(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $lockup -> slack]} {
  puts "lockup crossing keeps its hold check, slack $slack ps without parasitics"
} else {
  puts "FAIL  lockup crossing has no hold check"
  incr failed
}

if {$failed > 0} {
  puts "shift hold check failed: $failed items"
  exit 1
}
puts "shift hold check passed"
