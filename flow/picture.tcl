# Layout picture

source flow/settings.tcl
source flow/libraries.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Leave out the power grid
# Display controls need the GUI, which does not draw off screen, so the wires
# are removed from this session's copy instead.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# Draw about 800 pixels across
set die [$block getDieArea]
set width [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
save_image -resolution [expr {$width / 800.0}] $::env(PICTURE_PNG)
