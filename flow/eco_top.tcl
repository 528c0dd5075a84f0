# ECO of the top: fill, and a buffer at every port

source flow/hold_margin_top.tcl

# the lanes' branches of the trunk as sign-off's extraction reads them, on the late side
# Sign-off's extraction gives the trunk's 0.16 um wires about the resistance of the layers' default width
# (2,800 ohm on the west net, against 752 ohm from the router's extraction; the GDS holds the wide wires). On
# run top-33 it clocked lane 0's pin at 347.7 ps at SS and 242.0 ps at FF, against 291.5 and 181.9 ps in the
# flow, and the top's registers 16 to 26 ps later too, through the trunk's centre net; relative to the top
# the lanes stood about 40 ps later in sign-off than in the flow, and four scan inputs into lanes 0 and 2 missed
# hold by up to 17.9 ps there. The ECO times the wires of the six branch nets, which clock only the lanes, 3.0
# times on the late side: hold into the lanes and setup out of them are then judged as sign-off reads the lanes,
# with about 8 ps in hand, and setup into the lanes and hold out of them as the router's extraction does, so
# that the repair holds under both readings. Timing by the router's extraction alone (final report, flat
# timing) is unchanged.
set branch_nets [get_nets {clock_trunk_west_net clock_trunk_east_net clock_trunk_node*_net}]
if {[llength $branch_nets] != 6} {
  error "eco: [llength $branch_nets] trunk branch nets found, 6 expected"
}
set_timing_derate -late -net_delay 3.0 $branch_nets

# setup margin of the ECO's repair, above the flow's 15 ps
# The top's worst setup paths start at inputs, and sign-off read the worst of them 2.2 ps worse than the flow
# (+15.3 ps against +17.5 on run top-21), short of the 20 ps of setup margin that the top is to keep.
set eco_setup_margin 25

# fill of the top's rows: the kit's decoupling cells first, then its fillers
# The top's rows are mostly empty; with fillers alone they took 2.6 million cells, most of its database.
set filler_cells [concat {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
  DECAPx1_ASAP7_75t_R} $filler_cells]

# a buffer between every signal port and the logic, as sign-off's electrical check asks
# The repair on the global routes may rebuild the logic behind an input's buffer and take the buffer with it:
# in top-16 the input axw0_wready met logic directly. Ahead of the ECO's repair, an input whose net meets
# anything but a buffer, and an output driven by anything but a buffer or a tie cell (a constant output does
# not switch), gets a buffer at the port; the repair's routing rounds then route it.
set port_buffer_cell BUFx4_ASAP7_75t_R
proc is_port_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc before_eco_repair {} {
  global port_buffer_cell
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set mended {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    set box [$bterm getBBox]
    set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
      [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu + 1.0}]]
    if {[$bterm getIoType] eq "INPUT" && [llength $loads]} {
      set bare 0
      foreach iterm $loads {
        if {![is_port_buffer [$iterm getInst]]} {
          set bare 1
        }
      }
      if {$bare} {
        insert_buffer -buffer_cell $port_buffer_cell \
          -load_pins [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
          -location $location -buffer_name port_input -net_name port_input
        lappend mended [$bterm getName]
      }
    } elseif {[$bterm getIoType] eq "OUTPUT" && $driver ne "" && ![is_port_buffer $driver] && \
      ![string match TIE* [[$driver getMaster] getName]]} {
      insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -location $location \
        -buffer_name port_output -net_name port_output
      lappend mended [$bterm getName]
    }
  }
  puts "eco: [llength $mended] ports given a buffer again: $mended"
  if {[llength $mended]} {
    detailed_placement
  }
}
