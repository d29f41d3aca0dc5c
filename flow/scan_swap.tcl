# Scan flop swap

source flow/common.tcl
read_stage $floorplan_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set tie_master [$db findMaster $tie_low_cell]

# Swap each flop for its scan twin
# The masters differ in pins, so each flop is rebuilt under its own name with its
# nets, and scan enable and scan input each get a tie cell until the chains are
# stitched. Synchronizer flops stay plain and out of the chains.
set swapped 0
set synchronizers 0
set kept {}
set sync_pattern [format {\.(%s)(\\?\[\d+\\?\])?\$} [join $synchronizer_registers |]]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]QNx\d)_ASAP7_75t_(\w+)$} $master_name -> base flavor]} continue
  if {[regexp $sync_pattern [$inst getName]]} {
    incr synchronizers
    continue
  }
  if {![dict exists $scan_flop_map $base]} {
    dict incr kept $master_name
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $base]_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  foreach pin {SE SI} {
    set tie [odb::dbInst_create $block $tie_master ${name}_${pin}_tie]
    set tie_net [odb::dbNet_create $block ${name}_${pin}_tie]
    [$tie findITerm L] connect $tie_net
    [$flop findITerm $pin] connect $tie_net
  }
  incr swapped
}
puts "swapped $swapped flops to scan flops, kept $synchronizers synchronizer flops"

# Stop on flops without a scan twin
if {[dict size $kept] > 0} {
  error "flops without a scan twin: $kept"
}

save_stage $floorplan_dir 2_scan
