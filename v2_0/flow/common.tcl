# Common stage setup

source v2_0/flow/settings.tcl
source flow/libraries.tcl
set_thread_count $thread_count

set build $::env(FLOW_BUILD)
set synth_dir $build/synth
set floorplan_dir $build/floorplan
set place_dir $build/place
set scan_dir $build/scan
set cts_dir $build/cts
set route_dir $build/route
set final_dir $build/final

# Read technology and cells
# Stages from the clock tree on time the slow and the fast corner together, and
# set timing_corners before this file is sourced.
if {![info exists timing_corners]} {
  set timing_corners [list $corner]
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
  foreach timing_corner $timing_corners {
    foreach lib [concat [corner_cell_libs $timing_corner] $macro_libs] {
      read_liberty -corner $timing_corner $lib
    }
  }
} else {
  foreach lib [concat [corner_cell_libs $timing_corners] $macro_libs] {
    read_liberty $lib
  }
}

# Read the constraints, behind the tree with propagated clocks
# The tree is marked as built first, so that port budgets count from the real
# mean clock arrival.
proc read_stage_constraints {sdc tree_built} {
  set ::clock_tree_built $tree_built
  read_sdc $sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Read the design of a stage
proc read_stage {odb {sdc ""} {tree_built 0}} {
  global func_sdc platform_dir dont_use_cells
  if {$sdc eq ""} {
    set sdc $func_sdc
  }
  read_db $odb
  read_stage_constraints $sdc $tree_built
  source $platform_dir/setRC.tcl
  source flow/rc.tcl
  set_dont_use $dont_use_cells
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
  }
}

# Save the design of a stage
proc save_stage {dir name} {
  file mkdir $dir
  write_db $dir/$name.odb
  write_def $dir/$name.def
}

# Report timing, limits and constraints of a stage
proc report_stage {dir} {
  global timing_corners report_path_count
  set summary $dir/summary.txt
  set out [open $summary w]
  puts $out "instances [llength [[ord::get_db_block] getInsts]]"
  close $out
  report_design_area >> $summary
  report_worst_slack -max -digits 1 >> $summary
  report_tns -max -digits 1 >> $summary
  report_worst_slack -min -digits 1 >> $summary
  report_tns -min -digits 1 >> $summary
  foreach timing_corner $timing_corners {
    report_checks -path_delay max -scenes $timing_corner -sort_by_slack -group_path_count $report_path_count \
      -format full_clock -fields {slew capacitance fanout} -digits 1 > $dir/setup_paths_$timing_corner.rpt
    report_checks -path_delay max -scenes $timing_corner -sort_by_slack -group_path_count 1000 -format end -digits 1 \
      > $dir/setup_ends_$timing_corner.rpt
    report_checks -path_delay min -scenes $timing_corner -sort_by_slack -group_path_count $report_path_count \
      -format full_clock -digits 1 > $dir/hold_paths_$timing_corner.rpt
    report_checks -path_delay min -scenes $timing_corner -sort_by_slack -group_path_count 1000 -format end -digits 1 \
      > $dir/hold_ends_$timing_corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
  check_setup -verbose > $dir/check_setup.rpt
  report_clock_skew -digits 1 > $dir/skew.rpt
  report_clock_latency -digits 1 > $dir/latency.rpt
}

# Report wiring, supplies and macros of a routed stage
proc report_layout {dir} {
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # List signal nets with pins but no wire
  set out [open $dir/unrouted.rpt w]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      puts $out [$net getName]
    }
  }
  close $out

  # List supply pins on no net, and check both grids
  set out [open $dir/supply.rpt w]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts $out "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $dir/grid_$net.rpt} message]} {
      puts $out "grid $net: $message"
    }
  }
  close $out

  # List each macro with its box, status and faults
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] {}]
  set out [open $dir/macros.rpt w]
  foreach inst $macros {
    set box [$inst getBBox]
    set faults {}
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults outside
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults off_grid
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults [string tolower [$inst getPlacementStatus]]
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults overlap
      }
    }
    puts $out [format "%s %s %s" [$inst getName] [$inst getPlacementStatus] [expr {$faults eq {} ? "legal" : [join $faults ,]}]]
  }
  close $out
  check_placement -verbose -report_file_name $dir/placement.rpt
}

# Keep hold buffers off the loops' shared segments
# Hold repair may buffer a loop register's output where its short branch (the next
# template slot, a scan input) needs delay, and so delays the loop path behind it
# too. Every load of such a chain that is no register pin goes back onto the loop
# register's own net, so that the buffers stay on the branch that needs them.
proc keep_hold_off_loops {} {
  set block [ord::get_db_block]
  set loop_pattern {^gen_lane\[\d+\]\.u_lane\.u_trellis\.(cost|template|even_edge|odd_edge)\[}
  set chains 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    set head_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set head_net [$iterm getNet]
      }
    }
    if {$head_net eq "NULL"} continue
    set driver {}
    foreach iterm [$head_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp $loop_pattern [string map {\\ {}} [$driver getName]]]} continue
    incr chains
    set front [list $inst]
    while {[llength $front] > 0} {
      set front [lassign $front buffer]
      foreach out [$buffer getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
          if {[$load isOutputSignal]} continue
          set load_inst [$load getInst]
          set master [[$load_inst getMaster] getName]
          if {[regexp {^hold\d+$} [$load_inst getName]]} {
            lappend front $load_inst
          } elseif {![regexp {^(SDF|DFF)} $master]} {
            $load disconnect
            $load connect $head_net
            incr moved
          }
        }
      }
    }
  }
  puts "moved $moved loads of $chains hold chains at loop registers back onto the registers' own nets"
}
