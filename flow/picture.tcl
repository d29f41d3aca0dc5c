# Layout picture

source flow/settings.tcl
source flow/libraries.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros, pins and the grid's top layers
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -resolution 0.1 $::env(PICTURE_PNG)
