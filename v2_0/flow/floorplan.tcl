# Floorplan of release 2.0: the 1.1 outline and pins, the macros along the data flow

source v2_0/flow/common.tcl

read_verilog $synth_dir/$top_module.v
link_design $top_module
read_sdc $func_sdc
source $platform_dir/setRC.tcl
source flow/rc.tcl
set_dont_use $dont_use_cells

# Snap the outline to sites and rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
set margin $core_margin
set die_right [expr {2 * $margin + [snap [expr {$die_width - 2 * $margin}] $site_width]}]
set die_top [expr {2 * $margin + [snap [expr {$die_height - 2 * $margin}] $row_height]}]
set notch_x [expr {2 * $margin + [snap [expr {$die_right - $notch_width - 2 * $margin}] $site_width]}]
set notch_y [expr {2 * $margin + [snap [expr {$die_top - $notch_height - 2 * $margin}] $row_height]}]

# Make the L-shaped die and core
# The north-east quarter is cut away for the abutting transform block.
set die_polygon [list 0 0 $die_right 0 $die_right $notch_y $notch_x $notch_y $notch_x $die_top 0 $die_top]
set left $margin
set bottom $margin
set right [expr {$die_right - $margin}]
set top [expr {$die_top - $margin}]
set notch_left [expr {$notch_x - $margin}]
set notch_bottom [expr {$notch_y - $margin}]
set core_polygon [list $left $bottom $right $bottom $right $notch_bottom $notch_left $notch_bottom $notch_left $top $left $top]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, notch %.3f x %.3f um" $die_right $die_top [expr {$die_right - $notch_x}] [expr {$die_top - $notch_y}]]

# Close the notch to routing
# Global routing cells straddle the notch's edges, so wires could stray past the
# outline. The obstructions stand off the edges, clear of the pins there. On the
# coefficient pins' layer an obstruction that meets the notch's edge touches the
# pins, which the router counts as a short and an end-of-line fault, so any such
# obstruction is replaced by one that keeps a wider gap.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $pin_layer_vertical && [$box yMin] <= [ord::microns_to_dbu $notch_y]} {
    odb::dbObstruction_destroy $obstruction
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set gap [expr {[$layer getName] eq $pin_layer_vertical ? $notch_pin_gap : $notch_gap}]
  odb::dbObstruction_create $block $layer \
    [ord::microns_to_dbu [expr {$notch_x + $gap}]] [ord::microns_to_dbu [expr {$notch_y + $gap}]] \
    [ord::microns_to_dbu $die_right] [ord::microns_to_dbu $die_top]
}

# Report utilization over the L-shaped core
set core_area [expr {($right - $left) * ($top - $bottom) - ($right - $notch_left) * ($top - $notch_bottom)}]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "core %.0f um2, instances %.0f um2, utilization %.1f%% before taps and scan flops" $core_area $cell_area [expr {100 * $cell_area / $core_area}]]

# Find the macros
set block [ord::get_db_block]
set lane_macros {}
set rate_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set plain [string map {\\ {}} [$inst getName]]
  if {[regexp {^gen_lane\[(\d+)\]\.(?:\w+\.)*u_(coef_mem0|coef_mem1|surv_mem)\.u_macro$} $plain -> lane kind]} {
    dict set lane_macros $lane $kind $inst
  } elseif {[regexp {^(?:\w+\.)*u_rate_mem([01])\.u_macro$} $plain -> index]} {
    dict set rate_macros rate$index $inst
  } else {
    error "macro $plain has no place in the arrangement"
  }
}
set lanes [dict size $lane_macros]
puts "found $lanes lanes and [dict size $rate_macros] rate tables"

# Arrange the macros
# Each entry is a lower-left corner and an orientation. The macros' pins all lie on
# one long side, west in R0 and east in MY, so the orientation turns them to the logic.
# Lane 0 owns the south-east arm and the east side of the elbow: its survivor memory
# stands on the south edge at the arm's root, pins west toward the elbow where its
# traceback sits on the way to the output merge, and its coefficient pair stands on
# the east edge, pins west toward the lane. Lane 1 owns the north-west arm and the
# north side of the elbow: its survivor memory stands along the notch's west-facing
# edge at the arm's root, pins west toward its traceback and the output merge, and
# its coefficient pair on the north edge, pins facing each other across a channel,
# clear of the level and summary pins on the west edge. The rate tables and the shared units fill the elbow's south-west corner.
set w 16.72
set coef_height 42.0
set surv_height 84.0
set ch $macro_channel
set h $macro_halo
set lane_slots [list \
  [dict create \
    surv_mem [list [expr {$notch_left + $lane0_surv_offset}] $bottom R0] \
    coef_mem0 [list [expr {$right - $w}] [expr {$bottom + $lane0_coef_offset}] R0] \
    coef_mem1 [list [expr {$right - $w}] [expr {$bottom + $lane0_coef_offset + $coef_height + $ch}] R0]] \
  [dict create \
    surv_mem [list [expr {$notch_left - $w}] [expr {$notch_bottom + $lane1_surv_offset}] R0] \
    coef_mem0 [list [expr {$left + $lane1_coef_offset}] [expr {$top - $coef_height}] MY] \
    coef_mem1 [list [expr {$left + $lane1_coef_offset + $w + $ch}] [expr {$top - $coef_height}] R0]] \
]
set rate_slots [dict create \
  rate0 [list [expr {$left + $rate_offset}] $bottom MY] \
  rate1 [list [expr {$left + $rate_offset + $w + $ch}] $bottom R0]]
if {$lanes != [llength $lane_slots]} {
  error "the arrangement of release 2.0 has room for [llength $lane_slots] lanes, not $lanes"
}

# Place a macro on the nearest grid point that keeps it in the L-shaped core
proc inside_core {x0 y0 x1 y1} {
  global left right bottom top notch_left notch_bottom
  set margin 1e-6
  return [expr {$x0 >= $left - $margin && $y0 >= $bottom - $margin && $x1 <= $right + $margin && $y1 <= $top + $margin
    && !($x1 > $notch_left + $margin && $y1 > $notch_bottom + $margin)}]
}
proc put_macro {inst x y orient} {
  global macro_grid_x macro_grid_y
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set best {}
  foreach grid_x [list [expr {floor($x / $macro_grid_x)}] [expr {ceil($x / $macro_grid_x)}]] {
    foreach grid_y [list [expr {floor($y / $macro_grid_y)}] [expr {ceil($y / $macro_grid_y)}]] {
      set x0 [expr {$grid_x * $macro_grid_x}]
      set y0 [expr {$grid_y * $macro_grid_y}]
      set distance [expr {abs($x0 - $x) + abs($y0 - $y)}]
      if {[inside_core $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]] && ($best eq {} || $distance < [lindex $best 0])} {
        set best [list $distance $x0 $y0]
      }
    }
  }
  if {$best eq {}} {
    error [format "%s finds no grid point inside the core near (%.3f %.3f)" [$inst getName] $x $y]
  }
  lassign $best distance x y
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
dict for {lane kinds} $lane_macros {
  dict for {kind inst} $kinds {
    put_macro $inst {*}[dict get [lindex $lane_slots $lane] $kind]
  }
}
dict for {name inst} $rate_macros {
  put_macro $inst {*}[dict get $rate_slots $name]
}

# Check the macros against the core and each other
set placed [concat {*}[lmap kinds [dict values $lane_macros] { dict values $kinds }] [dict values $rate_macros]]
foreach inst $placed {
  set box [$inst getBBox]
  lassign [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $dbu }] x0 y0 x1 y1
  set name [string map {\\ {}} [$inst getName]]
  if {![inside_core $x0 $y0 $x1 $y1]} {
    error [format "%s at (%.3f %.3f) (%.3f %.3f) leaves the L-shaped core" $name $x0 $y0 $x1 $y1]
  }
  foreach other $placed {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "$name overlaps [$other getName]"
    }
  }
  puts [format "%-34s %-4s (%.3f %.3f)" $name [$inst getOrient] $x0 $y0]
}

# Cut rows and place taps
# Rows stop a halo short of each macro, and the end caps are taps as well.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place pins in rows along an edge, on tracks and just inside the die
proc place_pin_row {ports layer side from to} {
  global block notch_y
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set depth [expr {7 * $width}]
  set grid [$block findTrackGrid $tech_layer]
  if {$side eq "west"} {
    set track_start [ord::dbu_to_microns [lindex [$grid getGridY] 0]]
    set size [list $depth $width]
  } else {
    set track_start [ord::dbu_to_microns [lindex [$grid getGridX] 0]]
    set size [list $width $depth]
  }
  set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
  set count [llength $ports]
  set step [expr {max(1, int(($to - $from) / ($count - 1) / $pitch)) * $pitch}]
  set start [expr {$track_start + round((($from + $to) / 2 - $step * ($count - 1) / 2 - $track_start) / $pitch) * $pitch}]
  set index 0
  foreach port $ports {
    set along [expr {$start + $index * $step}]
    switch $side {
      south { set location [list $along [expr {$depth / 2}]] }
      west { set location [list [expr {$depth / 2}] $along] }
      notch { set location [list $along [expr {$notch_y - $depth / 2}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Place coefficient pins on the notch's south-facing edge
set coef_ports [concat coef_valid coef_head coef_ready [bus coef_data 128]]
set middle [expr {($notch_x + $die_right) / 2}]
place_pin_row $coef_ports $pin_layer_vertical notch [expr {$middle - $pin_span_coef / 2}] [expr {$middle + $pin_span_coef / 2}]

# Fence the notch's south-facing edge between the coefficient pins
# The rule checker takes the cut-away quarter for one wide obstruction, so any M5
# shape within 0.072 um below the edge breaks the wide spacing rule, while the
# router sees only its own obstructions. Blockages in a thin band under the edge,
# clear of every pin, keep the router's vias and line ends away from it.
set pin_layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
set edge_y [ord::microns_to_dbu $notch_y]
set band_y [ord::microns_to_dbu [expr {$notch_y - $notch_edge_band}]]
set clearance [ord::microns_to_dbu $notch_pin_clearance]
set spans {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $pin_layer && abs([$box yMax] - $edge_y) <= 1} {
        lappend spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
}
if {[llength $spans] != [llength $coef_ports]} {
  error "[llength $spans] pins meet the notch edge, not [llength $coef_ports]"
}
set free_x [ord::microns_to_dbu $notch_x]
set fences 0
foreach span [lsort -integer -index 0 $spans] {
  lassign $span span_left span_right
  if {$span_left > $free_x} {
    odb::dbObstruction_create $block $pin_layer $free_x $band_y $span_left $edge_y
    incr fences
  }
  set free_x [expr {max($free_x, $span_right)}]
}
if {$free_x < [ord::microns_to_dbu $die_right]} {
  odb::dbObstruction_create $block $pin_layer $free_x $band_y [ord::microns_to_dbu $die_right] $edge_y
  incr fences
}
puts "fenced the notch edge with $fences blockages around [llength $spans] pins"

# Place level and summary pins on the west edge at the elbow
set result_ports [concat lvl_valid lvl_ready lvl_last [bus lvl_data 64] sum_valid sum_ready [bus sum_data 64]]
place_pin_row $result_ports $pin_layer_horizontal west [expr {$notch_y - $pin_span_result / 2}] [expr {$notch_y + $pin_span_result / 2}]

# Place clock, reset, register and scan pins mid-south
set south_ports [concat clk rst_n reg_clk reg_rst_n reg_req reg_write reg_ack [bus reg_addr 12] [bus reg_wdata 32] [bus reg_rdata 32] \
  scan_en [bus scan_in 16] [bus scan_out 16]]
set middle [expr {$die_right / 2}]
place_pin_row $south_ports $pin_layer_vertical south [expr {$middle - $pin_span_south / 2}] [expr {$middle + $pin_span_south / 2}]

# Check every port has a pin
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no place on the edge"
  }
}

save_stage $floorplan_dir 1_floorplan
