# Top clock structure ahead of the tree: root gates beside the clock pin

# the top's hold margin, for the repair after the tree
source flow/hold_margin_top.tcl

# the clock pin and its net
set clock_pin [$block findBTerm clk]
set clock_net [$clock_pin getNet]
set pin_box [$clock_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# find the root gates: clock gates on the clock pin's net whose enable comes from a flop
# The scan flops have only an inverted output, so an inverter or buffer may stand between flop and gate.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set root_gates {}
set root_cells {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set between {}
  set driver [driver_of [[$inst findITerm ENA] getNet]]
  while {$driver ne "" && [regexp {^(INV|BUF)} [[$driver getMaster] getName]] && [llength $between] < 2} {
    lappend between $driver
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  if {$driver ne "" && [string match SDFH* [[$driver getMaster] getName]]} {
    lappend root_gates $inst $driver
    dict set root_cells [$inst getName] [concat [list $inst] $between [list $driver]]
  }
}
puts "clock tree: [expr {[llength $root_gates] / 2}] root gates with their enable flops"

# The enable flops stay on the register tree. Clocked beside their gates, ahead of the tree, they lost the
# tree's insertion delay on the logic that feeds them from the lanes' status outputs (91 ps short at global
# route with the gates 240 ps into the tree); on the tree they launch with the other registers, and the
# gate's own latch holds the enable steady while the clock is high.

# stand them in a row just north of the clock pin, each gate beside its inverter and flop
set step [expr {int(2.2 * $dbu)}]
set row_y [expr {$pin_y + int($root_gate_offset * $dbu)}]
set width [expr {[llength [concat {*}[dict values $root_cells]]] * $step}]
set x [expr {$pin_x - $width / 2}]
dict for {name cells} $root_cells {
  foreach cell $cells {
    $cell setLocation $x $row_y
    $cell setPlacementStatus PLACED
    set x [expr {$x + $step}]
  }
}
detailed_placement
foreach {gate flop} $root_gates {
  lassign [$gate getLocation] gate_x gate_y
  lassign [$flop getLocation] flop_x flop_y
  puts [format "clock tree: %s at (%.1f, %.1f), enable flop at (%.1f, %.1f)" [$gate getName] \
    [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}] [expr {double($flop_x) / $dbu}] [expr {double($flop_y) / $dbu}]]
}
