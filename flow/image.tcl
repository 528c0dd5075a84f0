# Picture of a placed or routed level

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_IN)

# leave out the top's M8 and M9 mesh, the supply nets, wires, fill and names
# The mesh and the wires cover the SRAMs and cells below them, the decoupling fill covers the band where no
# logic sits, and names cannot be read once the picture is scaled down.
set hidden {
  Layers/M8 Layers/M9 Nets/Power Nets/Ground {Shape Types/Routing/Segments} {Shape Types/Routing/Vias}
  {Instances/Physical/Fill cell} Misc/Instances/Names
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

# draw wide enough that every cell covers a pixel, or the cell is left out
set width $::env(FLOW_IMAGE_WIDTH)
save_image -width $width {*}$options $::env(FLOW_OUT)
puts "image: wrote $::env(FLOW_OUT), $width pixels across"
