# Scan flop swap

source v2_0/flow/common.tcl
read_stage $floorplan_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Swap each flop for its scan twin
# The masters differ in pins, so each flop is rebuilt under its own name with its
# nets. Scan enable and scan input both hang on scan_en, which is held low in
# functional operation, until the chains are stitched. A tie cell for each pin
# would add two instances a flop. Synchronizer flops stay plain and out of the
# chains.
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
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops to scan flops, kept $synchronizers synchronizer flops"

# Stop on flops without a scan twin
if {[dict size $kept] > 0} {
  error "flops without a scan twin: $kept"
}

save_stage $floorplan_dir 2_scan
