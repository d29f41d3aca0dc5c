# Loop slack of every lane and state

# FLOW_DIR names the folder of another release's settings and common stage setup
# (v2_0/flow for release 2.0); without it the script reads those of 1.0 and 1.1.
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
source $flow_dir/settings.tcl
if {![info exists ::env(LOOP_CORNER)] || $::env(LOOP_CORNER) ni $repair_corners} {
  puts "FAIL  loop slack: LOOP_CORNER must name one of $repair_corners"
  exit 1
}
set loop_corner $::env(LOOP_CORNER)

# Time one corner in this session
# With both corners loaded the fast corner can take slow delays, so each corner
# gets a session of its own.
set timing_corners [list $loop_corner]
source $flow_dir/common.tcl
set_thread_count 4
foreach file [list $route_dir/8_route.odb $route_dir/detail/8_route.spef] {
  if {![file exists $file]} {
    puts "FAIL  loop slack $loop_corner: $file does not exist"
    exit 1
  }
}
read_stage $route_dir/8_route.odb $func_sdc 1
read_spef $route_dir/detail/8_route.spef
set report_dir $build/reports
file mkdir $report_dir
set part [open $report_dir/loop_slack_$loop_corner.part w]
puts $part "corner\t$loop_corner"

# Registers of the two loops
# The ACS path runs from a state cost through add, compare and select into the
# cost of a state. The template-to-rate path runs from a template through the
# class index and the 16:1 mux into an edge cost of a state.
set loop_clock clk
set period [get_property [get_clocks $loop_clock] period]
set loop_names {^gen_lane\[\d+\]\.u_lane\.u_trellis\.(cost|template|even_edge|odd_edge)\[}
set lanes {}
foreach cell [get_cells -quiet {gen_lane[*].u_lane.u_trellis.cost[0][0]*}] {
  if {[regexp {^gen_lane\[(\d+)\]} [get_full_name $cell] -> lane]} {
    lappend lanes $lane
  }
}
set lanes [lsort -integer -unique $lanes]
if {[llength $lanes] == 0} {
  puts "FAIL  loop slack $loop_corner: no cost register of any lane found"
  exit 1
}
puts "found [llength $lanes] lanes at $loop_corner, clock $loop_clock of $period ps"

# List the exceptions of the loaded constraints
# The written SDC is read back in a safe interpreter, where every getter turns
# into a list of kind:name and every command but the exceptions does nothing.
set sdc_file $report_dir/loop_slack_$loop_corner.sdc
write_sdc $sdc_file
set exceptions {}
proc record_exception {command args} {
  lappend ::exceptions [list $command $args]
}
proc object_names {getter args} {
  set kind [string range $getter 4 end-1]
  set names {}
  foreach word $args {
    if {![string match -* $word]} {
      foreach name $word { lappend names $kind:$name }
    }
  }
  return $names
}
set reader [interp create -safe]
$reader eval {proc unknown {args} {}}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  interp alias $reader $command {} record_exception $command
}
foreach getter {get_cells get_pins get_ports get_clocks get_nets} {
  interp alias $reader $getter {} object_names $getter
}
set sdc_in [open $sdc_file]
$reader eval [read $sdc_in]
close $sdc_in
interp delete $reader

# Judge whether an exception can reach a loop path
# An end matches when it is left open, names the loop clock, or names a loop
# register or one of its pins. A -through point is not resolved, so an exception
# with one counts whenever both its ends match.
proc end_matches {objects} {
  if {[llength $objects] == 0} {
    return 1
  }
  foreach object $objects {
    lassign [split $object :] kind name
    if {$kind eq "clock" && $name eq $::loop_clock} {
      return 1
    }
    if {$kind in {cell pin} && [regexp $::loop_names $name]} {
      return 1
    }
  }
  return 0
}
set applying 0
foreach exception $exceptions {
  lassign $exception command words
  set ends [dict create from {} to {} through {}]
  set text $command
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {![regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge side]} {
      append text " $word"
      continue
    }
    set objects {}
    foreach item [lindex $words [incr i]] {
      lappend objects {*}$item
    }
    dict lappend ends $side {*}$objects
    append text [expr {[llength $objects] == 1 ? " $word [lindex $objects 0]" : " $word [llength $objects] objects, first [lindex $objects 0]"}]
  }
  set applies [expr {[end_matches [dict get $ends from]] && [end_matches [dict get $ends to]]}]
  if {$applies} {
    incr applying
    puts "FAIL  loop slack $loop_corner: exception may apply to a loop path: $text"
  }
  puts $part "exception\t[expr {$applies ? "applies" : "elsewhere"}]\t$text"
}
puts "read [llength $exceptions] exceptions from the loaded constraints, $applying may apply to a loop path"

# Count the pins and ports that a pin's net drives
proc load_count {pin} {
  set count 0
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "input"} {
        incr count
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        incr count
      }
    }
  }
  return $count
}

# Measure the worst path of a loop into one state
# Arrivals come back in seconds and properties in the SDC's picoseconds.
proc measure {from to} {
  set ends [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set points [$end points]
  set start_pin [get_full_name [[lindex $points 0] pin]]
  set end_pin [get_full_name [[lindex $points end] pin]]
  regsub {/[^/]*$} $start_pin {} start
  regsub {/[^/]*$} $end_pin {} finish
  set launch_clock [get_property [get_pins $start/CLK] arrival_max_rise]
  set capture_clock [expr {1e12 * [[$end target_clk_path] arrival]}]
  set arrival [expr {1e12 * [$end data_arrival_time]}]

  # Split the path delay into cells and wires
  set wire 0.0
  set cells {}
  set outputs {}
  set previous {}
  foreach point $points {
    set pin [$point pin]
    set time [expr {1e12 * [$point arrival]}]
    set direction [get_property $pin direction]
    if {$previous ne {} && $direction eq "input"} {
      set wire [expr {$wire + $time - $previous}]
    }
    regsub {/[^/]*$} [get_full_name $pin] {} instance
    if {$instance ni [list $start $finish]} {
      dict set cells $instance 1
      if {$direction eq "output"} {
        lappend outputs [list $instance $pin [expr {$time - $previous}]]
      }
    }
    set previous $time
  }
  set delay [expr {$arrival - $launch_clock}]

  # Find the cells that hold repair put on the path
  # Hold repair names its cells hold<N>, and the kit's delay cells are HB*. Walking
  # back from the D pin, the capture branch lasts while each output drives one pin,
  # since only this capture register sees those cells. The rest of the path is the
  # segment it shares with other loop paths.
  set holds {}
  set unknown {}
  set branch capture
  foreach output [lreverse $outputs] {
    lassign $output instance pin cell_delay
    set loads [load_count $pin]
    if {$loads == 0} {
      lappend unknown "no load on [get_full_name $pin]"
    } elseif {$loads > 1} {
      set branch shared
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^hold\d+$} $instance] && ![string match HB* $master]} {
      continue
    }
    if {![regexp {^(BUF|HB)} $master]} {
      lappend unknown "hold cell $instance is a $master"
    }
    set holds [linsert $holds 0 [list $instance $master $cell_delay $branch]]
  }

  # Check that the timer judged it as a plain one-cycle path
  set checks {}
  if {[$end is_unconstrained]} {
    lappend checks unconstrained
  }
  if {[$end is_path_delay]} {
    lappend checks "path delay exception"
  }
  if {[$end path_group_name] ne $::loop_clock} {
    lappend checks "group [$end path_group_name]"
  }
  if {abs(1e12 * [$end target_clk_time] - $::period) > 0.01} {
    lappend checks [format "capture edge at %.1f ps" [expr {1e12 * [$end target_clk_time]}]]
  }
  lappend checks {*}$unknown
  return [dict create slack [expr {1e12 * [$end slack]}] depth [dict size $cells] \
    wire_share [expr {$delay > 0 ? 100.0 * $wire / $delay : 0.0}] delay $delay \
    skew [expr {$capture_clock - $launch_clock}] crpr [expr {1e12 * [$end crpr]}] \
    launch $launch_clock capture $capture_clock start $start end $finish \
    check [expr {$checks eq {} ? "ok" : [join $checks ", "]}] holds $holds]
}

# Report each state of each lane
set floor [expr {[info exists ::env(LOOP_SLACK_FLOOR)] ? $::env(LOOP_SLACK_FLOOR) : 0.0}]
set failed $applying
set worst [dict create]
set hold_count 0
set hold_paths 0
foreach lane $lanes {
  set prefix [format {gen_lane[%d].u_lane.u_trellis} $lane]
  foreach state {0 1 2 3 4 5 6 7} {
    set paths [dict create \
      acs [list $prefix.cost\[*\]\[*\] [list $prefix.cost\[$state\]\[*\]]] \
      template_to_rate [list $prefix.template\[*\]\[*\] [list $prefix.even_edge\[$state\]\[*\] $prefix.odd_edge\[$state\]\[*\]]]]
    dict for {kind patterns} $paths {
      lassign $patterns from_pattern to_patterns
      set from [get_cells -quiet $from_pattern*]
      set to [get_cells -quiet [lmap pattern $to_patterns { string cat $pattern * }]]
      set path {}
      if {[llength $from] > 0 && [llength $to] > 0} {
        set path [measure $from $to]
      }
      if {$path eq {}} {
        puts "FAIL  lane $lane state $state $kind $loop_corner: no constrained path from [llength $from] to [llength $to] registers"
        puts $part [join [list row $lane $state $kind missing] \t]
        incr failed
        continue
      }
      set slack [dict get $path slack]
      set check [dict get $path check]
      set verdict [expr {$slack < $floor || $check ne "ok" ? "FAIL" : "PASS"}]
      if {$verdict eq "FAIL"} {
        incr failed
      }
      puts [format "%s  lane %d state %d %-16s %s: slack %6.1f ps, %2d cells, wires %4.1f%%, skew %6.1f ps, %s" \
        $verdict $lane $state $kind $loop_corner $slack [dict get $path depth] [dict get $path wire_share] \
        [dict get $path skew] $check]
      set fields [list row $lane $state $kind]
      foreach key {slack depth wire_share skew crpr delay launch capture} {
        lappend fields [format %.2f [dict get $path $key]]
      }
      puts $part [join [concat $fields [list [dict get $path start] [dict get $path end] $check]] \t]
      set holds [dict get $path holds]
      puts $part [join [list holds $lane $state $kind [llength $holds]] \t]
      foreach hold $holds {
        lassign $hold cell master cell_delay branch
        puts [format "hold buffer lane %d state %d %-16s %s: %s %s %.1f ps, %s" \
          $lane $state $kind $loop_corner $cell $master $cell_delay [expr {$branch eq "capture" ? "capture branch" : "shared segment"}]]
        puts $part [join [list hold $lane $state $kind $cell $master [format %.2f $cell_delay] $branch] \t]
      }
      incr hold_count [llength $holds]
      if {[llength $holds] > 0} {
        incr hold_paths
      }
      if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack $from $to]
      }
    }
  }
}

puts "found $hold_count hold [expr {$hold_count == 1 ? "buffer" : "buffers"}] on $hold_paths of [expr {8 * [llength $lanes] * 2}] loop paths at $loop_corner"

# Report the worst path of each kind in full
dict for {kind entry} $worst {
  lassign $entry slack from to
  with_output_to_variable text [list report_checks -path_delay max -from $from -to $to -group_path_count 1 \
    -format full_clock_expanded -fields {input_pin slew capacitance fanout} -digits 1 -no_line_splits]
  puts $part "worst\t$kind"
  puts $part [string trimright $text]
  puts $part "end worst"
}
puts $part "done\t$failed"
close $part
puts "wrote $report_dir/loop_slack_$loop_corner.part"

if {$failed > 0} {
  puts "FAIL  loop slack $loop_corner: $failed paths or exceptions"
  exit 1
}
puts "PASS  loop slack $loop_corner: every loop path meets the floor of $floor ps without an exception"
