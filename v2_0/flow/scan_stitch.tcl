# Scan chain stitching

source v2_0/flow/common.tcl
read_stage $place_dir/4_place.odb $flow_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Find the flops of each clock through buffers and clock gates
# Before the tree a clock net reaches flops directly or through an ICG, so the
# walk passes buffers, inverters and ICGs and takes a flop at its clock pin only.
proc clock_sinks {port} {
  global block
  set sinks {}
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Map each scan flop to its clock
set domain {}
foreach clock $scan_clocks {
  foreach inst [clock_sinks $clock] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      dict set domain [$inst getName] $clock
    }
  }
}

# Find the middle of a box
proc center {object} {
  set box [$object getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Check that every scan flop has one clock
set scan_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x\d} [[$inst getMaster] getName]]} continue
  if {![dict exists $domain [$inst getName]]} {
    error "scan flop [$inst getName] is on neither clock"
  }
  lappend scan_flops $inst
}
set flop_count [llength $scan_flops]
puts "found $flop_count scan flops: [join [lmap clock $scan_clocks { format {%s %d} $clock [llength [lsearch -all [dict values $domain] $clock]] }] {, }]"

# Order each clock's flops in bands from the south edge, each band swept the other way
# The reg_clk flops come first, so that they stand together at the head of the
# first chain ahead of its lockup latch.
set order {}
foreach clock $scan_clocks {
  set keyed {}
  foreach inst $scan_flops {
    if {[dict get $domain [$inst getName]] ne $clock} continue
    lassign [center $inst] x y
    set band [expr {int($y / $scan_band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
}

# Cut the order into chains balanced to within one flop
set base [expr {$flop_count / $scan_chain_count}]
set extra [expr {$flop_count % $scan_chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  lappend chains [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}

# Give a net to an output pin that has none
proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[string map {\\ {}} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Place a new cell at a point
proc add_cell {master_name name x y} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::added_cells $inst
  return $inst
}

# Free a scan output from its tie
# Synthesis ties the unstitched outputs low, so the tie (and any buffer that
# placement put behind it) is taken off and removed once it drives nothing.
proc free_port {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    set loads 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        incr loads [expr {[llength [[$other getNet] getITerms]] + [llength [[$other getNet] getBTerms]] - 1}]
      }
    }
    if {$loads == 0} {
      foreach other [$driver getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          $other disconnect
        }
      }
      odb::dbInst_destroy $driver
    }
  }
  return $net
}

# Stitch each chain from its input port to its output port
set added_cells {}
set lockup_latches 0
set report [open $scan_dir/chains.rpt w]
puts $report [format "%-6s %6s %-16s %-s" chain length clocks "first flop / last flop"]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [lindex $chains $chain]

  # Buffer the scan input
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $in_net
  }
  lassign [center [lindex [$in_term getBPins] 0]] x y
  set buffer [add_cell $scan_port_buffer "scan_in_buffer_$chain" $x [expr {$y + 1.0}]]
  [$buffer findITerm A] connect $in_net
  set previous [output_net $buffer Y]

  # Link the flops, with a lockup latch where the clock changes
  set clocks {}
  set last_clock {}
  foreach flop $flops {
    set clock [dict get $domain [$flop getName]]
    if {$last_clock ne "" && $clock ne $last_clock} {
      lassign [center $last_flop] x y
      set latch [add_cell $lockup_latch_cell "scan_lockup_$chain" $x $y]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
      set previous [output_net $latch Q]
      incr lockup_latches
    }
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $flop QN]
    set last_clock $clock
    set last_flop $flop
  }

  # Buffer the scan output
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set out_net [free_port $out_term]
  lassign [center [lindex [$out_term getBPins] 0]] x y
  set buffer [add_cell $scan_port_buffer "scan_out_buffer_$chain" $x [expr {$y + 1.0}]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  puts $report [format "%-6d %6d %-16s %s / %s" $chain [llength $flops] [join $clocks ,] \
    [string map {\\ {}} [[lindex $flops 0] getName]] [string map {\\ {}} [[lindex $flops end] getName]]]
}
close $report
puts "stitched $flop_count flops into $scan_chain_count chains with $lockup_latches lockup latches"

# Keep the port buffers and the lockup latch through repair
# Repair removed port buffers that it found useless for timing, which left scan
# inputs wired straight to a flop.
foreach inst $added_cells {
  $inst setDoNotTouch 1
}

# Buffer scan enable and the new wires, then legalize
# The layout constraints leave scan enable free, so repair builds its tree like
# that of any other net.
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

save_stage $scan_dir 5_stitch
