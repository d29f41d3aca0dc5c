# Clock tree and timing repair

source v2_0/flow/settings.tcl
set timing_corners $repair_corners
source v2_0/flow/common.tcl
read_stage $scan_dir/5_stitch.odb $flow_sdc
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock
# The tree builder would put the SRAMs on a macro tree of their own, clocked well
# ahead of the flops. They join the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set macro_clocks $inst [[$pin getNet] getName]
  $pin disconnect
}

# Build the trees
file mkdir $cts_dir
clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew
report_cts -out_file $cts_dir/cts.rpt

# Keep the spare flops from repair where the settings ask for it
# A spare flop drives only the next flop of its scan chain, and repair may resize it
# for that link. The floorplan check wants every spare in its own master.
if {[info exists keep_spare_flops] && $keep_spare_flops} {
  foreach inst [$block getInsts] {
    if {[regexp {^spare_.*_sdfhx1$} [$inst getName]]} {
      set_dont_touch [$inst getName]
    }
  }
}

# Find the ungated leaf nets of a clock
# The walk goes from the port through buffers and inverters only, keeps the
# polarity, and stops at clock gates, so an SRAM never lands behind a gate.
proc leaf_nets {port} {
  global block
  set leaves {}
  set front [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $front] > 0} {
    set front [lassign $front entry]
    lassign $entry net inverted
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        incr flops
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend front [list [$out getNet] [expr {$inverted ^ [string match INV* $master]}]]
          }
        }
      }
    }
    if {$flops > 0 && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each SRAM on a buffer beside the nearest leaf buffer of its clock
# The buffer is driven by the leaf buffer's own input and stands at the SRAM's clock
# pin, so the SRAM sees the flops' insertion delay without a long leaf wire. It is a
# strong buffer kept from resizing: the SRAM's clock pin is a large load, and a
# resized copy clocked the SRAMs 7 ps after the latest flop, the end of clk's skew.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaves_of {}
set index 0
dict for {inst clock_net} $macro_clocks {
  if {![dict exists $leaves_of $clock_net]} {
    set leaves {}
    foreach net [leaf_nets $clock_net] {
      set driver [driver_of $net]
      if {$driver ne {}} {
        lappend leaves [list $driver [center [$driver getBBox]]]
      }
    }
    dict set leaves_of $clock_net $leaves
  }
  set pin [$inst findITerm clk]
  lassign [center [$pin getBBox]] x y
  set best {}
  foreach leaf [dict get $leaves_of $clock_net] {
    lassign $leaf driver location
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  if {$best eq {}} {
    error "no leaf buffer of $clock_net for [$inst getName]"
  }
  set leaf_driver [lindex $best 1]
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
  set macro_x [lindex [center [$inst getBBox]] 0]
  set step [ord::microns_to_dbu 1.0]
  set buffer_x [expr {$x > $macro_x ? $x + $step : $x - $step - [[$buffer getMaster] getWidth]}]
  set buffer_y $y
  # Put the buffer beside the leaf buffer instead, where the settings ask for it
  # The leaf's input net is driven by a small tree buffer, and stretched to a pin
  # 36 um away it clocked that SRAM 25 ps after the flops. The strong buffer drives
  # the long wire better.
  if {[info exists sram_buffer_at_leaf] && $sram_buffer_at_leaf} {
    lassign [center [$leaf_driver getBBox]] leaf_x buffer_y
    set buffer_x [expr {$leaf_x + $step}]
  }
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm [[$input getMTerm] getName]] connect [$input getNet]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $pin connect $net
  set_dont_touch [$buffer getName]
  puts [format "%s on a copy of %s, %.1f um from the pin" [string map {\\ {}} [$inst getName]] [$leaf_driver getName] \
    [ord::dbu_to_microns [lindex $best 0]]]
  incr index
}
global_connect
detailed_placement

# Read the constraints again behind the tree
# Port budgets count from the mean clock arrival, which the tree has just set.
read_stage_constraints $flow_sdc 1
estimate_parasitics -placement
report_clock_skew -digits 1 > $cts_dir/skew_before_repair.rpt

# Repair setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
keep_hold_off_loops
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage $cts_dir 6_cts

# Report the stage
estimate_parasitics -placement
report_stage $cts_dir
