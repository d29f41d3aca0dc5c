# Loop slack of every lane

source flow/settings.tcl
set timing_corners $repair_corners
source flow/common.tcl
read_stage $route_dir/8_route.odb $func_sdc 1
read_spef $route_dir/detail/8_route.spef
set floor [expr {[info exists ::env(LOOP_SLACK_FLOOR)] ? $::env(LOOP_SLACK_FLOOR) : 0.0}]

# Registers of the two loops in the lane's trellis
# The ACS loop runs from a state cost through the compare and select back to a
# state cost. The template-to-rate loop runs from a template through the class
# index and the 16:1 mux to an edge cost.
set loops {
  acs {cost} {cost}
  template_to_rate {template} {even_edge odd_edge}
}

# Collect the registers of a lane by name
set block [ord::get_db_block]
set registers {}
set lanes {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^gen_lane\[(\d+)\]\.u_lane\.u_trellis\.(\w+)\[} $name -> lane register]} {
    dict lappend registers "$lane $register" [$inst getName]
    dict set lanes $lane 1
  }
}
set lanes [lsort -integer [dict keys $lanes]]
puts "found [llength $lanes] lanes"

# Find the worst path of a loop at a corner, as slack, start and end
proc worst_path {from to corner} {
  with_output_to_variable report_text [list report_checks -path_delay max -scenes $corner -from $from -to $to \
    -group_path_count 1 -digits 1]
  if {[regexp {Startpoint: (\S+).*Endpoint: (\S+).*\n\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)} $report_text -> start end slack]} {
    return [list $slack $start $end]
  }
  return {}
}

# Report each loop of each lane at each corner
set failed 0
foreach lane $lanes {
  foreach {loop from_names to_names} $loops {
    set from_cells {}
    set to_cells {}
    foreach name $from_names {
      if {[dict exists $registers "$lane $name"]} {
        lappend from_cells {*}[dict get $registers "$lane $name"]
      }
    }
    foreach name $to_names {
      if {[dict exists $registers "$lane $name"]} {
        lappend to_cells {*}[dict get $registers "$lane $name"]
      }
    }
    set from [get_cells -quiet $from_cells]
    set to [get_cells -quiet $to_cells]
    foreach corner $timing_corners {
      set path {}
      if {[llength $from_cells] > 0 && [llength $to_cells] > 0} {
        set path [worst_path $from $to $corner]
      }
      lassign $path slack start end
      if {$path eq {}} {
        puts "FAIL  lane $lane $loop $corner: no path found ([llength $from_cells] start and [llength $to_cells] end registers)"
        incr failed
      } elseif {$slack < $floor} {
        puts [format "FAIL  lane %s %s %s: slack %.1f ps, below %.1f ps, %s to %s" $lane $loop $corner $slack $floor $start $end]
        incr failed
      } else {
        puts [format "PASS  lane %s %s %s: slack %.1f ps, %s to %s" $lane $loop $corner $slack $start $end]
      }
    }
  }
}

if {$failed > 0} {
  puts "loop slack check failed: $failed paths"
  exit 1
}
puts "loop slack check passed"
