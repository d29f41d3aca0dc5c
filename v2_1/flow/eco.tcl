# Release 2.1 metal-only ECO

source v2_0/flow/settings.tcl
set timing_corners $repair_corners
source v2_0/flow/common.tcl
set start_db $::env(ECO_START)
set spare_table $::env(ECO_SPARES)
set report_dir $route_dir/detail
file delete -force $report_dir
file mkdir $report_dir $final_dir
read_stage $start_db $flow_sdc 1

# Start the incremental global route before any change
# The router then routes again only the nets whose pins the change moves.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
set_global_routing_layer_adjustment M6 $m6_adjustment
global_route -start_incremental -allow_congestion

set block [ord::get_db_block]

# Index the cells by their plain names
proc plain {name} {
  return [string map {\\ {}} $name]
}

set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [plain [$inst getName]] $inst
}
set start_count [llength [$block getInsts]]

proc cell {name} {
  global by_name
  if {![dict exists $by_name $name]} {
    error "no cell $name in the 2.0 database"
  }
  return [dict get $by_name $name]
}

proc iterm {ref} {
  if {![regexp {^(.+)/([A-Z0-9]+)$} $ref -> name pin]} {
    error "bad pin reference $ref"
  }
  set term [[cell $name] findITerm $pin]
  if {$term eq "NULL"} {
    error "no pin $pin on $name"
  }
  return $term
}

# Track the nets whose pins change
set touched_nets {}
proc touch {net} {
  global touched_nets
  if {$net ne "NULL" && [lsearch -exact $touched_nets $net] < 0} {
    lappend touched_nets $net
  }
}

# Connect a pin by query, leaving its tie or old net
# Spares are placed as dont-touch cells, so the flag is lifted for the change
# and set again, which the layout does not record.
proc connect {ref net} {
  set term [iterm $ref]
  set inst [$term getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$term getNet]
  if {$old ne "NULL"} {
    touch $old
    $term disconnect
  }
  $term connect $net
  touch $net
  $inst setDoNotTouch $held
}

# Read the spare table
set rows {}
set in [open $spare_table r]
while {[gets $in line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    error "spare table row with [llength $fields] fields: $line"
  }
  lappend rows $fields
}
close $in
puts "spare table: [llength $rows] cells"

# Check that each spare is an unused spare
foreach row $rows {
  set spare [lindex $row 0]
  if {![string match spare_* $spare]} {
    error "$spare is not a spare cell"
  }
  foreach term [[cell $spare] getITerms] {
    set net [$term getNet]
    if {[$term isOutputSignal] && $net ne "NULL" && ![string match {*SDF*} [[[cell $spare] getMaster] getName]]} {
      error "$spare already drives [$net getName]"
    }
  }
}

# Give each spare output its net
set outputs {}
foreach row $rows {
  lassign $row spare name
  set inst [cell $spare]
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set pin [[$term getMTerm] getName]
    if {$name eq "-"} {
      dict set outputs $spare/$pin [$term getNet]
      continue
    }
    if {[$block findNet $name] ne "NULL"} {
      error "net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $term connect $net
    $inst setDoNotTouch $held
    touch $net
    dict set outputs $spare/$pin $net
  }
}

proc source_net {ref} {
  global outputs
  if {[dict exists $outputs $ref]} {
    return [dict get $outputs $ref]
  }
  set net [[iterm $ref] getNet]
  if {$net eq "NULL"} {
    error "$ref has no net"
  }
  return $net
}

# Connect the spares' inputs and move the loads
set moved 0
foreach row $rows {
  lassign $row spare name inputs loads
  foreach input $inputs {
    if {![regexp {^([A-Z0-9]+)=(.+)$} $input -> pin ref]} {
      error "bad input $input of $spare"
    }
    connect $spare/$pin [source_net $ref]
  }
  if {$loads ne "-"} {
    set out [lindex [lsearch -all -inline -glob [dict keys $outputs] $spare/*] 0]
    foreach load $loads {
      connect $load [dict get $outputs $out]
      incr moved
    }
  }
}
puts "connected [llength $rows] spares, moved $moved loads"

# Check that nothing was added or removed
if {[llength [$block getInsts]] != $start_count} {
  error "the cell count changed from $start_count to [llength [$block getInsts]]"
}

# List the spares that still have inputs on their tie
foreach row $rows {
  set spare [lindex $row 0]
  foreach term [[cell $spare] getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [string match spare_*_low [[$term getNet] getName]]} {
      error "$spare/[[$term getMTerm] getName] is still tied low"
    }
  }
}

# Route the touched nets again
set signal_touched {}
foreach net $touched_nets {
  if {[$net getSigType] ne "SIGNAL"} continue
  lappend signal_touched $net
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

# Save the ECO layout with its fill, and the netlist without it
save_stage $final_dir 9_final
write_verilog -remove_cells $filler_cells $final_dir/$top_module.v
set listing [open $final_dir/eco_nets.txt w]
foreach net [lsort -unique [lmap net $signal_touched { plain [$net getName] }]] {
  puts $listing $net
}
close $listing
set listing [open $final_dir/eco_cells.txt w]
foreach row $rows {
  set inst [cell [lindex $row 0]]
  set box [$inst getBBox]
  puts $listing [format "%s %s %.3f %.3f" [lindex $row 0] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $listing
puts "used [llength $rows] spares, rerouted [llength $signal_touched] nets"

# Report the stage on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/8_route.spef
read_spef $report_dir/8_route.spef
report_stage $report_dir
report_layout $report_dir
