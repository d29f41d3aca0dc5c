# Release 1.1 functional ECO

# Map the change by hand to LVT cells on the 1.0 routed database
# The synthesis of the patched RTL serves only as the equivalence reference.
source flow/settings.tcl
set timing_corners $repair_corners
source flow/common.tcl
set eco_dir $::env(ECO_BUILD)
set eco_route_dir $eco_dir/route
set report_dir $eco_route_dir/detail
file delete -force $report_dir
file mkdir $report_dir
read_stage $route_dir/8_route.odb $flow_sdc 1

# Start the incremental global route before any change
# The router then routes again only the nets whose pins the change moves.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
set_global_routing_layer_adjustment M6 $m6_adjustment
global_route -start_incremental -allow_congestion

set db [ord::get_db]
set block [ord::get_db_block]

# Index the cells by their plain names
# The database keeps the netlist's escapes, so brackets in names carry backslashes.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set by_name {}
set start_cells {}
foreach inst [$block getInsts] {
  dict set by_name [plain [$inst getName]] $inst
  lappend start_cells $inst
}

proc cell {name} {
  global by_name
  if {![dict exists $by_name $name]} {
    error "no cell $name in the 1.0 database"
  }
  return [dict get $by_name $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[plain [$inst getName]]/$pin has no net"
  }
  return $net
}

# Classify cells
proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [master_of $inst]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [master_of $inst]]
}

proc is_sequential {inst} {
  return [expr {[regexp {^(SDF|DFF|DLL|ICG)} [master_of $inst]] || [[$inst getMaster] isBlock]}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Track what the change adds and touches
set added_cells {}
set touched_nets {}
set cell_count 0

proc touch {net} {
  global touched_nets
  if {[lsearch -exact $touched_nets $net] < 0} {
    lappend touched_nets $net
  }
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block "eco_net_$name"]
  touch $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Add a cell at a point, to be legalized later
# Brackets in a name are escaped as the netlist's register names are, so that the
# DEF, the netlist and the parasitics written from it name the cell alike.
proc add_cell {master_name name x y} {
  global db block added_cells by_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend added_cells $inst
  dict set by_name $name $inst
  return $inst
}

# Add a gate with its inputs and a new output net
proc gate {type name x y inputs} {
  set inst [add_cell ${type}_ASAP7_75t_L "eco_$name" $x $y]
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  set out [output_iterm $inst]
  set net [new_net $name]
  $out connect $net
  return $net
}

# Find the net of a signal near a point
# A flop gives its value inverted on QN, and buffers and inverters behind it carry
# it on. The net of the wanted polarity with a pin nearest the point is taken, so
# the new load adds the least wire, and an inverter is added where none has it.
proc repeater_tree {net} {
  set nodes [list [list $net 0]]
  set index 0
  while {$index < [llength $nodes]} {
    lassign [lindex $nodes $index] current inverted
    incr index
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_repeater $inst]} continue
      set out [[output_iterm $inst] getNet]
      if {$out eq "NULL"} continue
      lappend nodes [list $out [expr {$inverted ^ [is_inverter $inst]}]]
    }
  }
  return $nodes
}

proc distance_to_net {net x y} {
  set best 1e9
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$d < $best} {
      set best $d
    }
  }
  return $best
}

proc signal {source want_inverted x y name} {
  global inverter_count
  set same ""
  set same_distance 1e9
  set other ""
  set other_distance 1e9
  foreach node [repeater_tree $source] {
    lassign $node net inverted
    set d [distance_to_net $net $x $y]
    if {$inverted == $want_inverted && $d < $same_distance} {
      set same $net
      set same_distance $d
    } elseif {$inverted != $want_inverted && $d < $other_distance} {
      set other $net
      set other_distance $d
    }
  }
  if {$same ne "" && ($same_distance < 20.0 || $same_distance <= $other_distance + 10.0)} {
    return $same
  }
  if {$other eq ""} {
    error "no net of $name"
  }
  incr inverter_count
  return [gate INVx1 ${name}_inverted_$inverter_count $x $y [list A $other]]
}
set inverter_count 0

# Value of a flop: q for its state, qn for the inverse
proc flop_signal {name polarity x y} {
  set net [pin_net [cell $name] QN]
  return [signal $net [expr {$polarity eq "q"}] $x $y [regsub -all {[^A-Za-z0-9]+} $name _]]
}

# Endpoints that a cell's output reaches through logic
proc endpoints {inst} {
  set found {}
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set out [output_iterm $current]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set net [$out getNet]
    foreach bterm [$net getBTerms] {
      dict set found "port [$bterm getName]" 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_sequential $load]} {
        dict set found "[plain [$load getName]]/[[$iterm getMTerm] getName]" 1
      } elseif {![dict exists $seen [$load getName]]} {
        dict set seen [$load getName] 1
        lappend queue $load
      }
    }
    if {[dict size $seen] > 5000} {
      error "the cone of [plain [$inst getName]] is too large to follow"
    }
  }
  return [dict keys $found]
}

proc changed_among {items targets} {
  foreach item $items {
    if {$item in $targets} {
      return 1
    }
  }
  return 0
}

proc within {items allowed} {
  foreach item $items {
    if {$item ni $allowed} {
      return 0
    }
  }
  return 1
}

# Load pins of a flop's output whose logic reaches only the given endpoints
# Repeaters are followed, scan inputs are left alone, and a gate whose cone also
# reaches other endpoints stops the stage, since it would need a copy.
proc exclusive_loads {name targets} {
  set picked {}
  foreach node [repeater_tree [pin_net [cell $name] QN]] {
    lassign $node net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_sequential $load]} {
        if {"[plain [$load getName]]/$pin" in $targets} {
          lappend picked [list $iterm $inverted]
        }
        continue
      }
      if {[is_repeater $load]} continue
      set reached [endpoints $load]
      if {[within $reached $targets]} {
        lappend picked [list $iterm $inverted]
      } elseif {[changed_among $reached $targets]} {
        error "[plain [$load getName]] on $name reaches both the changed and other endpoints: $reached"
      }
    }
  }
  return $picked
}

# Points at which the new logic is placed
proc near {name {dx 0.0} {dy 0.0}} {
  lassign [center [cell $name]] x y
  return [list [expr {$x + $dx}] [expr {$y + $dy}]]
}

# Register bank: decode of the access address
set lanes [llength [lsearch -all -inline -regexp [dict keys $by_name] {^gen_lane\[\d+\]\.u_lane\.writing\$}]]
puts "lanes found: $lanes"
if {$lanes < 1} {
  error "no lane found"
}

lassign [near {u_regs.access_addr[6]$_DFF_P_} 3.0 0.0] ax ay
set address_low {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address_low [flop_signal "u_regs.access_addr\[$bit\]\$_DFF_P_" qn $ax $ay]
}
set upper_a [gate AND5x1 address_upper_a $ax $ay [list A [lindex $address_low 7] B [lindex $address_low 8] \
  C [lindex $address_low 9] D [lindex $address_low 10] E [lindex $address_low 11]]]
set upper_b [gate AND5x1 address_upper_b $ax $ay [list A [lindex $address_low 2] B [lindex $address_low 3] \
  C [lindex $address_low 4] D [lindex $address_low 5] E [lindex $address_low 6]]]
set upper_zero [gate AND2x2 address_upper_zero $ax $ay [list A $upper_a B $upper_b]]
set address_0 [flop_signal {u_regs.access_addr[0]$_DFF_P_} q $ax $ay]
set address_1 [flop_signal {u_regs.access_addr[1]$_DFF_P_} q $ax $ay]

# Register bank: access in progress outside reset
# The read data flop loads when an access is active, no gate is forced and the
# logic is out of reset. gate_force is the OR of the reset synchronizer's output
# and its late gate flop, so its inverse is the AND gate that takes both inverted.
lassign [near {u_regs.active$_DFFE_PP_} 2.0 -3.0] gx gy
set stable_n [pin_net [cell {u_core_rst.u_sync.stable$_DFF_P_}] QN]
set late_gate_n [pin_net [cell {u_core_rst.late_gate$_DFF_P_}] QN]
set no_force ""
foreach iterm [$stable_n getITerms] {
  set inst [$iterm getInst]
  if {![regexp {^AND2} [master_of $inst]]} continue
  set inputs [lmap other [$inst getITerms] { expr {[$other isInputSignal] ? [$other getNet] : [continue]} }]
  if {[lsort $inputs] eq [lsort [list $stable_n $late_gate_n]]} {
    set no_force [[output_iterm $inst] getNet]
  }
}
if {$no_force eq ""} {
  error "no gate forms the inverse of gate_force"
}
set no_force [signal $no_force 0 $gx $gy no_force]
set no_reset [flop_signal {u_core_rst.late_logic$_DFF_P_} qn $gx $gy]
set active [flop_signal {u_regs.active$_DFFE_PP_} q $gx $gy]
set access_go [gate AND3x1 access_go $gx $gy [list A $active B $no_force C $no_reset]]

# Register bank: loads of ID, CONTROL and STATUS
set select_id [gate AND3x1 select_id $ax $ay [list A $upper_zero B [lindex $address_low 1] C [lindex $address_low 0]]]
set select_control [gate AND3x1 select_control $ax $ay [list A $upper_zero B [lindex $address_low 1] C $address_0]]
set select_status [gate AND3x1 select_status $ax $ay [list A $upper_zero B $address_1 C [lindex $address_low 0]]]
set load_id [gate AND2x2 load_id $gx $gy [list A $access_go B $select_id]]
set load_id_n [gate NAND2x1 load_id_n $gx $gy [list A $access_go B $select_id]]
set load_control [gate AND2x2 load_control $gx $gy [list A $access_go B $select_control]]
set load_status [gate AND2x2 load_status $gx $gy [list A $access_go B $select_status]]

# Register bank: CONTROL write of lane_off
set access_write [flop_signal {u_regs.access_write$_DFF_P_} q $gx $gy]
set write_control [gate AND2x2 write_control $gx $gy [list A $load_control B $access_write]]
set write_control_n [gate INVx1 write_control_n $gx $gy [list A $write_control]]
set reset_low_n [pin_net [cell {u_core_rst.late_logic$_DFF_P_}] QN]

set lane_off {}
set lane_off_n {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set name "u_regs.lane_off\[$lane\]\$_DFFE_PP_"
  lassign [near {u_regs.hold$_DFFE_PP_} [expr {1.5 * ($lane + 1)}] 0.0] fx fy
  set flop [add_cell SDFHx1_ASAP7_75t_L $name $fx $fy]
  set state_n [new_net "lane_off_${lane}_n"]
  [$flop findITerm QN] connect $state_n
  set state [gate INVx1 lane_off_$lane $fx $fy [list A $state_n]]
  set data [flop_signal "u_regs.access_wdata\[[expr {8 + $lane}]\]\$_DFF_P_" q $fx $fy]
  set next [gate AO22x1 lane_off_${lane}_next $fx $fy [list A1 $write_control A2 $data B1 $write_control_n B2 $state]]
  set d [gate AND2x2 lane_off_${lane}_d $fx $fy [list A $no_reset B $next]]
  connect $flop D $d
  lappend lane_off $state
  lappend lane_off_n $state_n
}

# Dispatch: an off lane leaves the choice
# Every path from a lane's writing flop to the registered choice passes through
# its lane_free, so writing | lane_off there gives lane_free & ~lane_off.
set choice_targets [list {u_dispatch.any_free$_DFF_P_/D}]
for {set bit 0} {$bit < 3} {incr bit} {
  lappend choice_targets "u_dispatch.next_lane\[$bit\]\$_DFF_P_/D"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set writing "gen_lane\[$lane\].u_lane.writing\$_DFFE_PP_"
  set loads [exclusive_loads $writing $choice_targets]
  puts "lane $lane: [llength $loads] loads of writing reach only the choice"
  if {[llength $loads] == 0} {
    error "lane $lane: no path from writing to the choice"
  }
  set masked {}
  foreach load $loads {
    lassign $load iterm inverted
    set net [$iterm getNet]
    lassign [center [$iterm getInst]] x y
    set key "$inverted [$net getName]"
    if {![dict exists $masked $key]} {
      if {$inverted} {
        set off [signal [lindex $lane_off $lane] 0 $x $y lane_off_${lane}_at_choice]
        dict set masked $key [gate OR2x2 writing_or_off_${lane}_[dict size $masked] $x $y [list A $net B $off]]
      } else {
        set off_n [signal [lindex $lane_off_n $lane] 0 $x $y lane_off_${lane}_n_at_choice]
        dict set masked $key [gate AND2x2 free_and_on_${lane}_[dict size $masked] $x $y [list A $net B $off_n]]
      }
    }
    connect [$iterm getInst] [[$iterm getMTerm] getName] [dict get $masked $key]
  }
}

# Dispatch: a header is ready only while the next lane is on
# any_free feeds only the header condition that loads ready, so each of its loads
# takes any_free & ~lane_off[next_lane] instead.
lassign [near {u_dispatch.any_free$_DFF_P_} 2.0 0.0] dx dy
set next_0 [flop_signal {u_dispatch.next_lane[0]$_DFF_P_} q $dx $dy]
set next_0_n [flop_signal {u_dispatch.next_lane[0]$_DFF_P_} qn $dx $dy]
set next_1_n [flop_signal {u_dispatch.next_lane[1]$_DFF_P_} qn $dx $dy]
set next_2_n [flop_signal {u_dispatch.next_lane[2]$_DFF_P_} qn $dx $dy]
if {$lanes != 2} {
  error "the next lane's off bit is mapped for two lanes, found $lanes"
}
set off_0 [signal [lindex $lane_off 0] 0 $dx $dy lane_off_0_at_dispatch]
set off_1 [signal [lindex $lane_off 1] 0 $dx $dy lane_off_1_at_dispatch]
set off_pick [gate AO22x1 next_off_pick $dx $dy [list A1 $next_0 A2 $off_1 B1 $next_0_n B2 $off_0]]
set next_off [gate AND3x1 next_off $dx $dy [list A $next_2_n B $next_1_n C $off_pick]]
set ready_targets [list {u_dispatch.ready$_DFF_P_/D}]
set loads [exclusive_loads {u_dispatch.any_free$_DFF_P_} $ready_targets]
puts "any_free: [llength $loads] loads reach only ready"
if {[llength $loads] == 0} {
  error "no path from any_free to ready"
}
set any_free_n [pin_net [cell {u_dispatch.any_free$_DFF_P_}] QN]
set free_on_n [gate OR2x2 any_free_on_n $dx $dy [list A $any_free_n B $next_off]]
set free_on ""
foreach load $loads {
  lassign $load iterm inverted
  if {$inverted} {
    if {$free_on eq ""} {
      set free_on [gate INVx1 any_free_on $dx $dy [list A $free_on_n]]
    }
    connect [$iterm getInst] [[$iterm getMTerm] getName] $free_on
  } else {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $free_on_n
  }
}

# Busy counts: one block in from the lane's start, one out after its summary
# blk_done is high in the cycle after a summary transfer, while the merge's head
# still names the lane that sent it.
lassign [near {u_out_merge.blk_done$_SDFF_PP0_} 2.0 0.0] mx my
set done [flop_signal {u_out_merge.blk_done$_SDFF_PP0_} q $mx $my]
set head_0 [flop_signal {u_out_merge.head[0]$_DFFE_PP_} q $mx $my]
set head_0_n [flop_signal {u_out_merge.head[0]$_DFFE_PP_} qn $mx $my]
set head_1_n [flop_signal {u_out_merge.head[1]$_DFFE_PP_} qn $mx $my]
set head_2_n [flop_signal {u_out_merge.head[2]$_DFFE_PP_} qn $mx $my]
set lane_done [list \
  [gate AND4x1 lane_done_0 $mx $my [list A $done B $head_2_n C $head_1_n D $head_0_n]] \
  [gate AND4x1 lane_done_1 $mx $my [list A $done B $head_2_n C $head_1_n D $head_0]]]

set lane_busy {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [near "u_dispatch.blk_start\[$lane\]\$_SDFF_PP0_" -3.0 2.0] cx cy
  set start_n [flop_signal "u_dispatch.blk_start\[$lane\]\$_SDFF_PP0_" qn $cx $cy]
  set no_reset_here [flop_signal {u_core_rst.late_logic$_DFF_P_} qn $cx $cy]
  set down [lindex $lane_done $lane]

  # Count flops
  set count_n {}
  set count {}
  set flops {}
  for {set bit 0} {$bit < 3} {incr bit} {
    set index [expr {3 * $lane + $bit}]
    set flop [add_cell SDFHx1_ASAP7_75t_L "u_regs.busy_count\[$index\]\$_DFFE_PP_" $cx $cy]
    set state_n [new_net "busy_count_${index}_n"]
    [$flop findITerm QN] connect $state_n
    lappend flops $flop
    lappend count_n $state_n
  }
  lappend count [gate INVx1 busy_count_[expr {3 * $lane}] $cx $cy [list A [lindex $count_n 0]]]
  lappend count [gate INVx1 busy_count_[expr {3 * $lane + 1}] $cx $cy [list A [lindex $count_n 1]]]

  # Up and down steps
  set step [gate XNOR2x1 busy_step_$lane $cx $cy [list A $start_n B $down]]
  set up [gate NOR2x1 busy_up_$lane $cx $cy [list A $start_n B $down]]
  set dn [gate AND2x2 busy_down_$lane $cx $cy [list A $start_n B $down]]
  set carry_1 [gate AO22x1 busy_carry_${lane}_1 $cx $cy [list A1 $up A2 [lindex $count 0] B1 $dn B2 [lindex $count_n 0]]]
  set carry_2 [gate AO33x2 busy_carry_${lane}_2 $cx $cy [list A1 $up A2 [lindex $count 0] A3 [lindex $count 1] \
    B1 $dn B2 [lindex $count_n 0] B3 [lindex $count_n 1]]]

  # Next counts, cleared in reset
  # XNOR of a flop's inverse and the toggle gives the flop's next state.
  set toggles [list $step $carry_1 $carry_2]
  for {set bit 0} {$bit < 3} {incr bit} {
    set index [expr {3 * $lane + $bit}]
    set toggle [lindex $toggles $bit]
    set flipped [gate XNOR2x1 busy_flip_$index $cx $cy [list A [lindex $count_n $bit] B $toggle]]
    set d [gate AND2x2 busy_count_${index}_d $cx $cy [list A $no_reset_here B $flipped]]
    connect [lindex $flops $bit] D $d
  }
  lappend lane_busy [gate NAND3x1 lane_busy_$lane $cx $cy [list A [lindex $count_n 0] B [lindex $count_n 1] C [lindex $count_n 2]]]
}

# Read data: correct the words of ID, CONTROL and STATUS at the flops' inputs
# Each correction is a term that only the changed address can raise, so the 1.0
# read mux stays as it is for every other word.
proc correct_read {bit type inputs} {
  set flop [cell "u_regs.cross_rdata\[$bit\]\$_DFFE_PP_"]
  set d [pin_net $flop D]
  lassign [center $flop] x y
  set corrected [gate $type read_data_$bit [expr {$x + 1.0}] $y [concat $inputs [list $d]]]
  connect $flop D $corrected
}

correct_read 0 AND2x2 [list A $load_id_n B]
correct_read 1 OR2x2 [list A $load_id B]
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [center [cell "u_regs.cross_rdata\[[expr {8 + $lane}]\]\$_DFFE_PP_"]] x y
  correct_read [expr {8 + $lane}] AO21x1 [list A1 $load_control A2 [signal [lindex $lane_off $lane] 0 $x $y lane_off_${lane}_at_read] B]
  lassign [center [cell "u_regs.cross_rdata\[[expr {16 + $lane}]\]\$_DFFE_PP_"]] x y
  correct_read [expr {16 + $lane}] AO21x1 [list A1 $load_status A2 [signal [lindex $lane_busy $lane] 0 $x $y lane_busy_${lane}_at_read] B]
}

puts "added [llength $added_cells] cells, touched [llength $touched_nets] nets"

# Clock and scan enable of the new flops
# Each flop takes the leaf net and scan enable net of a register of its group
# that is on an ungated branch of clk.
proc ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return 0
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

proc join_group {flop reference} {
  set clock [pin_net [cell $reference] CLK]
  if {![ungated $clock]} {
    error "the clock of $reference is gated"
  }
  connect $flop CLK $clock
  connect $flop SE [pin_net [cell $reference] SE]
}

set new_flops {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set flop [cell "u_regs.lane_off\[$lane\]\$_DFFE_PP_"]
  join_group $flop {u_regs.hold$_DFFE_PP_}
  lappend new_flops $flop
}
for {set index 0} {$index < 3 * $lanes} {incr index} {
  set flop [cell "u_regs.busy_count\[$index\]\$_DFFE_PP_"]
  join_group $flop "u_dispatch.blk_start\[[expr {$index / 3}]\]\$_SDFF_PP0_"
  lappend new_flops $flop
}

# Legalize the new cells around the fixed 1.0 cells
proc legalize {} {
  global start_cells
  set held {}
  foreach inst $start_cells {
    lappend held [list $inst [$inst getPlacementStatus] [$inst getLocation]]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  set moved 0
  foreach entry $held {
    lassign $entry inst status location
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location} {
      incr moved
    }
  }
  if {$moved > 0} {
    error "legalization moved $moved cells of the 1.0 layout"
  }
}

legalize

# Follow a scan chain from its input port to its output port
proc next_in_chain {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst $iterm]
      }
      if {[is_repeater $inst] || ([regexp {^DLL} [master_of $inst]] && $pin eq "D")} {
        lappend queue [[output_iterm $inst] getNet]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        return [list port $bterm ""]
      }
    }
  }
  error "a scan chain ends at [$net getName]"
}

proc trace_chain {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set links {}
  while {1} {
    lassign [next_in_chain $net] kind object iterm
    if {$kind eq "port"} {
      return $links
    }
    lappend links [list $object $iterm]
    set net [pin_net $object QN]
    if {[llength $links] > 100000} {
      error "scan chain $chain does not end"
    }
  }
}

set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend chains [trace_chain $chain]
}
puts "chains before: [lmap links $chains { llength $links }]"

# Stitch each new flop into a shortest chain, ahead of the chain's nearest flop
foreach flop $new_flops {
  set lengths [lmap links $chains { llength $links }]
  set shortest [tcl::mathfunc::min {*}$lengths]
  lassign [center $flop] x y
  set best ""
  set best_distance 1e9
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {[lindex $lengths $chain] != $shortest} continue
    set position 0
    foreach link [lindex $chains $chain] {
      lassign [center [lindex $link 0]] px py
      set d [expr {abs($px - $x) + abs($py - $y)}]
      if {$d < $best_distance} {
        set best [list $chain $position]
        set best_distance $d
      }
      incr position
    }
  }
  lassign $best chain position
  lassign [lindex [lindex $chains $chain] $position] next next_si
  set feed [$next_si getNet]
  connect $flop SI $feed
  connect $next SI [pin_net $flop QN]
  lset chains $chain [linsert [lindex $chains $chain] $position [list $flop [$flop findITerm SI]]]
  puts [format "stitched %s into chain %d ahead of %s, %.1f um away" [plain [$flop getName]] $chain \
    [plain [$next getName]] $best_distance]
}

# Check the chains again and write their report
file mkdir $eco_dir/scan
set report [open $eco_dir/scan/chains.rpt w]
puts $report [format "%-6s %6s %-16s %-s" chain length clocks "first flop / last flop"]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set links [trace_chain $chain]
  lappend lengths [llength $links]
  set clocks {}
  foreach link $links {
    set clock [expr {[string match {u_reg_port.*} [plain [[lindex $link 0] getName]]] || [string match {u_reg_rst.*} [plain [[lindex $link 0] getName]]] ? "reg_clk" : "clk"}]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
  puts $report [format "%-6d %6d %-16s %s / %s" $chain [llength $links] [join $clocks ,] \
    [plain [[lindex [lindex $links 0] 0] getName]] [plain [[lindex [lindex $links end] 0] getName]]]
}
close $report
puts "chains after: $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "chains differ by more than one flop: $lengths"
}

# Repair slew, capacitance and hold on the new and touched nets only
# Every 1.0 cell and every untouched 1.0 net is held, so the repair can only
# buffer the change's own nets.
set start_count [llength $added_cells]
foreach inst $start_cells {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[lsearch -exact $touched_nets $net] < 0 && ![string match eco_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  if {[lsearch -exact $added_cells $inst] < 0} {
    lappend added_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        touch [$iterm getNet]
      }
    }
  }
}
foreach inst $start_cells {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
puts "repair added [expr {[llength $added_cells] - $start_count}] cells"
legalize
global_connect

# Route the touched nets again
set signal_touched [lsearch -all -inline -not -regexp [lmap net $touched_nets { $net getName }] {^(VDD|VSS)$}]
foreach net $touched_nets {
  if {[$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "rerouting [llength $signal_touched] nets"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion.rpt
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -droute_end_iter $droute_iterations -verbose 1

set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations on the detailed routes: $antenna_violations"

# Save the ECO's routed database and list what it added
save_stage $eco_route_dir 8_route
set listing [open $eco_dir/eco_cells.txt w]
foreach inst $added_cells {
  lassign [center $inst] x y
  puts $listing [format "%s %s %.3f %.3f" [plain [$inst getName]] [master_of $inst] $x $y]
}
close $listing
set listing [open $eco_dir/eco_nets.txt w]
foreach name [lsort -unique $signal_touched] {
  puts $listing [plain $name]
}
close $listing
puts "added [llength $added_cells] cells, rerouted [llength [lsort -unique $signal_touched]] nets"

# Report the stage on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/8_route.spef
read_spef $report_dir/8_route.spef
report_stage $report_dir
report_layout $report_dir
