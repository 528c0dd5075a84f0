# ECO of the top: fill, and a buffer at every port

source flow/hold_margin_top.tcl

# setup margin of the ECO's repair, above the flow's 15 ps
# The worst setup paths of the top start at inputs, whose budgets count from the mean clock arrival, and
# OpenSTA read the worst of them 6 ps worse than the flow's timer with the same wires (run top-21).
set eco_setup_margin 25

# hold margin of the ECO on the input ports
# Sign-off counts an input's minimum delay from the early clock arrival of a reference register, not from the
# mean arrival that the constraints give the flow: at FF on run top-21 that register stood 11.2 ps before the
# mean, and sign-off failed scan_in[6] into lane 0 by 5.1 ps where the flow read the path as met. For the ECO
# alone, each input's earliest arrival is taken this much earlier, so that its repair leaves the margin on
# every input path; sign-off reads the constraints as written.
set eco_input_hold_margin 12
set core_reference [at_mean_arrival clk]
set management_reference [at_mean_arrival pclk]
# The scan inputs count from the clock of their chain; scan_in[4] feeds the pclk chain.
set management_scan [get_ports {scan_in[4]}]
set core_scan [lmap port [get_ports scan_in*] {expr {[get_name $port] eq [get_name $management_scan] ? [continue] : $port}}]
set core_inputs [concat [get_ports {ing_* axr_* axw*} -filter "direction == input"] $core_scan]
set management_inputs [concat [get_ports apb_* -filter "direction == input"] $management_scan]
set_input_delay {*}$core_reference -min -$eco_input_hold_margin $core_inputs
set_input_delay {*}$management_reference -min -$eco_input_hold_margin $management_inputs
puts [format "eco: input hold margin of %d ps on %d core and %d management inputs" $eco_input_hold_margin \
  [llength $core_inputs] [llength $management_inputs]]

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
