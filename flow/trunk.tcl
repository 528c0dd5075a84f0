# Top clock trunk ahead of the tree

source flow/common.tcl
source flow/corners.tcl
read_kit
open_corners
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports [file dirname $::env(FLOW_OUT)]/reports
file mkdir $reports

# find the lanes' clock pins, west to east
set lane_clocks {}
set lane_south ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rsp_lane"} {
    continue
  }
  set box [[$inst findITerm clk] getBBox]
  lappend lane_clocks [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
  set south [[$inst getBBox] yMin]
  if {$lane_south eq "" || $south < $lane_south} {
    set lane_south $south
  }
}
set lane_clocks [lsort -integer -index 0 $lane_clocks]
if {[llength $lane_clocks] != 4} {
  error "trunk: [llength $lane_clocks] lanes found, 4 expected"
}

# lay out the H-tree: centre, two nodes and four taps on one row
# The taps stand under the lanes' clock pins, so the pins must be evenly spaced for the levels to match.
set tap_x {}
foreach pin $lane_clocks {
  lappend tap_x [lindex $pin 0]
}
lassign $tap_x x0 x1 x2 x3
if {abs(($x1 - $x0) - ($x3 - $x2)) > $dbu || abs(($x2 + $x1) - ($x3 + $x0)) > $dbu} {
  error "trunk: lanes' clock pins at $tap_x are not evenly spaced"
}
set centre_x [expr {($x0 + $x3) / 2}]
set node_x [list [expr {($x0 + $x1) / 2}] [expr {($x2 + $x3) / 2}]]
set row_y [expr {$lane_south - int($trunk_row_offset * $dbu)}]
set clock_pin [$block findBTerm clk]
set clock_net [$clock_pin getNet]
set pin_box [$clock_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$pin_box yMax]
puts [format "trunk: row at y = %.1f um, centre x = %.1f um, nodes %.1f and %.1f um, taps %s um" \
  [expr {double($row_y) / $dbu}] [expr {double($centre_x) / $dbu}] [expr {double([lindex $node_x 0]) / $dbu}] \
  [expr {double([lindex $node_x 1]) / $dbu}] [lmap x $tap_x {format %.1f [expr {double($x) / $dbu}]}]]

# take the clock pin's loads off its net, for the taps and the head of the top's tree
set loads {}
foreach iterm [$clock_net getITerms] {
  lappend loads $iterm
}
foreach iterm $loads {
  $iterm disconnect
}

# the trunk's cells and nets
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set trunk_cells {}
set trunk_nets {}
proc trunk_buffer {name x y input} {
  global block trunk_master trunk_cells
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  lappend trunk_cells $inst
  return $inst
}

# A net is named after its driver, with _net, since a netlist cannot give a wire and a cell one name. The
# trunk's own nets are held as drawn and get the wide rule; the head's net is left to the tree builder.
proc trunk_net {name driver {held 1}} {
  global block trunk_nets
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  if {$held} {
    lappend trunk_nets $net
  }
  return $net
}

# level 0: the root at the pin, up to the centre
set root [trunk_buffer clock_trunk_root $pin_x $pin_y $clock_net]
set centre_net [trunk_net clock_trunk_centre $root]

# level 1: one buffer each way along the row to the nodes
# level 2: one buffer each way from a node to its lane's tap, where the lane's root gate stands
# The lanes are kept apart from the tree builder, which balanced them too late when they hung on its nets.
set lane_nets {}
foreach side {west east} node [lsort -integer $node_x] taps [list [list $x0 $x1] [list $x2 $x3]] index {0 2} {
  set first [trunk_buffer clock_trunk_$side $centre_x $row_y $centre_net]
  set node_net [trunk_net clock_trunk_$side $first]
  foreach tap $taps {
    set second [trunk_buffer clock_trunk_node$index $node $row_y $node_net]
    lappend lane_nets [trunk_net clock_trunk_node$index $second]
    incr index
  }
}

# the lane whose clock pin a gate drives, or -1
proc lane_of_gate {inst} {
  global lane_clocks
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} {
    return -1
  }
  set index 0
  foreach pin $lane_clocks {
    if {[[[lindex $pin 1] findITerm clk] getNet] eq $output} {
      return $index
    }
    incr index
  }
  return -1
}

# the clocked cells below a gate, through further gates and buffers
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [regexp {^(BUF|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks_below [$output getNet]]
        }
      }
    } elseif {[$iterm isClocked]} {
      lappend found $inst
    }
  }
  return $found
}

# the cells that drive a gate's enable: inverters or buffers, then the enable flop
proc enable_cells {gate} {
  set cells {}
  set net [[$gate findITerm ENA] getNet]
  while {$net ne "NULL" && [llength $cells] < 3} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend cells $driver
      break
    }
    if {![regexp {^(INV|BUF)} $master]} {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

# the loads: each lane's root gate to its tap, every other load to the head of the top's tree
# A gate of the top stands at the mean place of its registers, at the head of its branch, with its enable
# cells beside it.
set lane_gates {}
set top_loads {}
set moved {}
foreach iterm $loads {
  set inst [$iterm getInst]
  set lane [lane_of_gate $inst]
  if {$lane >= 0} {
    dict set lane_gates $lane $inst
    $iterm connect [lindex $lane_nets $lane]
    continue
  }
  lappend top_loads $iterm
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [sinks_below [[$inst findITerm GCLK] getNet]]
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {max(1, [llength $sinks])}]
  set head_x [expr {$sum_x / $count}]
  set head_y [expr {$sum_y / $count}]
  foreach cell [concat [list $inst] [enable_cells $inst]] {
    $cell setLocation $head_x $head_y
    $cell setPlacementStatus PLACED
  }
  lappend moved [format "%s (%d registers) at (%.1f, %.1f)" [$inst getName] [llength $sinks] \
    [expr {double($head_x) / $dbu}] [expr {double($head_y) / $dbu}]]
}
foreach line $moved {
  puts "trunk: gate $line"
}

# the head of the top's tree: one buffer on the root's net at the mean place of the top's loads
# The tree builder balances the whole of the top's tree below it, gated branches included.
set sum_x 0
set sum_y 0
foreach iterm $top_loads {
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set head [trunk_buffer clock_top_head [expr {$sum_x / [llength $top_loads]}] [expr {$sum_y / [llength $top_loads]}] $centre_net]
set top_net [trunk_net clock_top $head 0]
foreach iterm $top_loads {
  $iterm connect $top_net
}
lassign [$head getLocation] x y
puts [format "trunk: head of the top's tree at (%.1f, %.1f) um with %d loads" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $top_loads]]

# stand each lane's root gate beside its tap, under the lane's clock pin
if {[dict size $lane_gates] != 4} {
  error "trunk: [dict size $lane_gates] lanes' root gates found, 4 expected"
}
# It drives the lane's pin alone, so it takes the strongest gate cell.
dict for {tap gate} $lane_gates {
  $gate swapMaster [[ord::get_db] findMaster $trunk_gate_cell]
  $gate setLocation [expr {[lindex $tap_x $tap] + int($trunk_gate_offset * $dbu)}] $row_y
  $gate setPlacementStatus PLACED
  puts "trunk: [$gate getName] at tap $tap"
}

# legalize, then hold the trunk where it stands
detailed_placement
foreach inst [concat $trunk_cells [dict values $lane_gates]] {
  $inst setPlacementStatus FIRM
}
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}

# route the trunk wide and spaced on the upper layers
create_ndr -name clock_trunk -width "$trunk_layers $trunk_width" -spacing "$trunk_layers $trunk_spacing"
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [get_nets [$net getName]]
}
# The pin's net is held too, or the tree builder puts a root buffer of its own ahead of the trunk's.
set_dont_touch [get_nets [$clock_net getName]]
keep_net_layers [string map {: -} $trunk_layers] [lmap net $trunk_nets {$net getName}]

# time the trunk: wires at the rule's resistance, the taps' arrivals at both corners
set_propagated_clock [all_clocks]
set_wire_rc -clock -resistance $trunk_wire_resistance -capacitance $trunk_wire_capacitance
estimate_parasitics -placement
source flow/trunk_report.tcl
set file [open $reports/trunk.rpt w]
puts $file [join [report_trunk trunk 0] "\n"]
close $file

save_stage
