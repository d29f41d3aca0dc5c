# Placement of release 2.0: regions along the data flow, spare cells

source v2_0/flow/common.tcl
read_stage $floorplan_dir/3_grid.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment

# Buffer the ports
buffer_ports

# Keep cells out of the elbow's inner corner
# Every wire between the two arms turns at the notch's corner, and its gcells went
# over their tracks once cells filled the corner. A soft blockage leaves them to the
# wires, while repair may still put buffers there.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set corner_x [expr {$x - [ord::microns_to_dbu $core_margin]}]
    set corner_y [expr {$y - [ord::microns_to_dbu $core_margin]}]
  }
}
set keepout [odb::dbBlockage_create $block \
  [expr {$corner_x - [ord::microns_to_dbu $elbow_keepout_width]}] \
  [expr {$corner_y - [ord::microns_to_dbu $elbow_keepout_height]}] $corner_x $corner_y]
$keepout setSoft
puts [format "elbow keep-out %.3f x %.3f um below and left of (%.3f, %.3f)" $elbow_keepout_width \
  $elbow_keepout_height [ord::dbu_to_microns $corner_x] [ord::dbu_to_microns $corner_y]]

# Core edges
set left [ord::dbu_to_microns [expr {[$die xMin] + [ord::microns_to_dbu $core_margin]}]]
set bottom [ord::dbu_to_microns [expr {[$die yMin] + [ord::microns_to_dbu $core_margin]}]]
set right [ord::dbu_to_microns [expr {[$die xMax] - [ord::microns_to_dbu $core_margin]}]]
set top [ord::dbu_to_microns [expr {[$die yMax] - [ord::microns_to_dbu $core_margin]}]]
set notch_left [ord::dbu_to_microns $corner_x]
set notch_bottom [ord::dbu_to_microns $corner_y]

# Size the regions
# The members and their synthesized cell area come from scripts/unit_regions.py.
# Each lane needs its members' grown area at the region density, plus its macros
# with their halos. Lane 0 takes the south-east arm and a strip of the elbow as
# tall as the arm, so the strip's west edge follows from its need; lane 1 takes the
# north-west arm and a strip of the elbow between that edge and the west edge of
# the core, as tall as its need.
source $place_dir/regions.tcl
proc macro_need {pattern} {
  global block macro_halo
  set total 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
    set box [$inst getBBox]
    set width [expr {[ord::dbu_to_microns [$box dx]] + 2 * $macro_halo}]
    set height [expr {[ord::dbu_to_microns [$box dy]] + 2 * $macro_halo}]
    set total [expr {$total + $width * $height}]
  }
  return $total
}
set need {}
foreach {region pattern} {lane0 {^gen_lane\[0\]\.} lane1 {^gen_lane\[1\]\.} shared {^u_rate_mem[01]\.}} {
  set cells [expr {$region_cell_area($region) * $region_growth / $region_density}]
  set macros [macro_need $pattern]
  dict set need $region [expr {$cells + $macros}]
  puts [format "region %s needs %.0f um2: %.0f um2 of synthesized cells, %.0f um2 at %.0f%% after growth by %.2f, %.0f um2 of macros with halos" \
    $region [dict get $need $region] $region_cell_area($region) $cells [expr {100 * $region_density}] $region_growth $macros]
}
set elbow_x [expr {$right - [dict get $need lane0] / ($notch_bottom - $bottom)}]
set arm1 [expr {($notch_left - $left) * ($top - $notch_bottom)}]
set elbow_y [expr {$notch_bottom - max(0.0, [dict get $need lane1] - $arm1) / ($elbow_x - $left)}]
set region_boxes [dict create \
  lane0 [list [list $elbow_x $bottom $right $notch_bottom]] \
  lane1 [list [list $left $notch_bottom $notch_left $top] [list $left $elbow_y $elbow_x $notch_bottom]] \
  shared [list [list $left $bottom $elbow_x $elbow_y]]]
set shared_room [expr {($elbow_x - $left) * ($elbow_y - $bottom)}]
if {$elbow_x <= $left || $elbow_x >= $notch_left || $elbow_y <= $bottom || $shared_room < [dict get $need shared]} {
  error [format "the regions do not fit: elbow strip edges x %.3f, y %.3f, shared room %.0f um2" $elbow_x $elbow_y $shared_room]
}
puts [format "elbow split at x %.3f um (lane 0 to the east) and y %.3f um (lane 1 to the north), shared corner %.0f um2 for %.0f um2" \
  $elbow_x $elbow_y $shared_room [dict get $need shared]]

# Make the regions and their groups
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
dict for {region boxes} $region_boxes {
  set db_region [odb::dbRegion_create $block $region]
  $db_region setRegionType $region_type
  foreach box $boxes {
    lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
    odb::dbBox_create $db_region $x0 $y0 $x1 $y1
    puts [format "region %s box (%.3f %.3f) (%.3f %.3f)" $region {*}$box]
  }
  set group [odb::dbGroup_create $db_region ${region}_cells]
  set count 0
  foreach name $region_members($region) {
    if {![dict exists $by_name $name]} {
      error "region $region names $name, which the design does not hold"
    }
    $group addInst [dict get $by_name $name]
    incr count
  }
  puts "region $region holds $count cells"
  dict set region_groups $region $group
}

# Give the port buffers the region nearest their pin
# The placer closes a region that holds cells to every other cell, so each movable
# cell needs one: a buffer takes the region whose box lies nearest its port's pin.
proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {max($x0 - $x, 0.0, $x - $x1) + max($y0 - $y, 0.0, $y - $y1)}]
}
set port_buffers 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set pin_box {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
      set pin_box [$bterm getBBox]
    }
  }
  if {$pin_box eq {}} {
    error "[$inst getName] belongs to no region and reaches no port"
  }
  set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set best {}
  dict for {region boxes} $region_boxes {
    foreach box $boxes {
      set distance [box_distance $x $y $box]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $region]
      }
    }
  }
  [dict get $region_groups [lindex $best 1]] addInst $inst
  incr port_buffers
}
puts "gave $port_buffers port buffers the region nearest their pins"

# Place globally in the regions, then by timing and congestion
# Timing-driven placement adds buffers, which belong to no region, and the placer
# closes a region that holds cells to every other cell. So the first pass places by
# wire length in the regions; the groups are then taken off, and a second pass goes
# on from those places by timing and congestion, with its buffers free.
global_placement -density $place_density -random_seed $place_seed

# Open the regions
# Global placement has put each cell in its region. The groups are taken off, so that
# legalization, the clock tree and repair can put their buffers next to the cells
# they serve; the regions stay in the database, empty, as the floorplan's record.
dict for {region group} $region_groups {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
puts "took the groups off the regions"
global_placement -incremental -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Add the spare cells
# A cluster stands at each grid point of the core that is clear of the macros' halos,
# named by the region that holds it, with its own tie cell for every input. The
# combinational spares are kept from repair; the flop gets its clock, tie and scan
# enable here, and the chains take it in at stitching.
set db [ord::get_db]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo - 2.0}] \
      [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo - 2.0}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo + 2.0}] \
      [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo + 2.0}]]
  }
}
proc in_box {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}
set clock_net [[$block findBTerm $spare_clock] getNet]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set spare_count 0
set clusters 0
set row_height 0.27
for {set y [expr {$bottom + $spare_pitch / 2}]} {$y < $top} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {$left + $spare_pitch / 2}]} {$x < $right} {set x [expr {$x + $spare_pitch}]} {
    set home {}
    dict for {region boxes} $region_boxes {
      foreach box $boxes {
        if {[in_box $x $y $box]} { set home $region }
      }
    }
    if {$home eq {}} continue
    set clear 1
    foreach box $macro_boxes {
      if {[in_box $x $y $box]} { set clear 0 }
    }
    if {!$clear} continue
    set prefix spare_${home}_$clusters
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    foreach kind $spare_cells {
      set master [$db findMaster ${kind}_ASAP7_75t_$spare_flavor]
      if {$master eq "NULL"} {
        error "no master ${kind}_ASAP7_75t_$spare_flavor for the spare cells"
      }
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $kind]]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        switch [$mterm getName] {
          CLK { [$inst findITerm CLK] connect $clock_net }
          SE - SI { [$inst findITerm [$mterm getName]] connect $scan_enable }
          default { [$inst findITerm [$mterm getName]] connect $low }
        }
      }
      lappend cells $inst
      incr spare_count
    }
    set offset 0.0
    foreach inst $cells {
      $inst setLocation [ord::microns_to_dbu [expr {$x + $offset}]] [ord::microns_to_dbu $y]
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + 0.216}]
      if {![regexp {^SDF} [[$inst getMaster] getName]]} {
        set_dont_touch [$inst getName]
      }
    }
    incr clusters
  }
}
global_connect
puts "added $spare_count spare cells in $clusters clusters, each with a tie cell"

# Repair slew, load and fanout
# Case analysis holds scan_en, whose net reaches every scan flop, so its port is
# buffered too.
estimate_parasitics -placement
if {[llength [info procs repair_held_ports]]} {
  repair_held_ports
} else {
  repair_design
}

# Legalize
detailed_placement
check_placement -verbose

save_stage $place_dir 4_place

# Report placed area and timing
estimate_parasitics -placement
set summary $place_dir/summary.txt
set out [open $summary w]
set block [ord::get_db_block]
set macros [llength [lsearch -all -inline [lmap inst [$block getInsts] { [$inst getMaster] isBlock }] 1]]
puts $out "instances [llength [$block getInsts]], macros $macros"
close $out
report_design_area >> $summary
report_worst_slack -max -digits 1 >> $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_checks -path_delay max -sort_by_slack -group_path_count $report_path_count -format full_clock -fields {slew capacitance fanout} -digits 1 > $place_dir/setup_paths.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 200 -format end -digits 1 > $place_dir/setup_ends.rpt
report_checks -path_delay min -sort_by_slack -group_path_count $report_path_count -digits 1 > $place_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $place_dir/electrical.rpt
