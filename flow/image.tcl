# Picture of a placed or routed level

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_IN)

# show cells, macros and pins, with the upper grid layers only
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
gui::set_display_controls "Layers/M5" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false

# show the signal wires of a routed level
if {[info exists ::env(FLOW_WIRES)] && $::env(FLOW_WIRES)} {
  gui::set_display_controls "Layers/M2" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
gui::set_display_controls "Pins/*" visible true
set die [[ord::get_db_block] getDieArea]
# 1400 pixels across by default; the top needs more, or its cells fall below a pixel and are not drawn
set width [expr {[info exists ::env(FLOW_IMAGE_WIDTH)] ? $::env(FLOW_IMAGE_WIDTH) : 1400}]
set resolution [expr {max([$die dx], [$die dy]) / double($width) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
# leave out the top's M8 and M9 mesh and its supply pins, which cover everything below them
# The display controls above act in the viewer only; a picture made without it takes these options.
set options {}
foreach control {Layers/M8 Layers/M9 Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -resolution $resolution {*}$options $::env(FLOW_OUT)
puts "image: wrote $::env(FLOW_OUT)"
