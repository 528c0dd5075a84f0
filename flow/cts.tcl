# Clock tree and repair after it

source flow/common.tcl
source flow/corners.tcl
read_kit
open_corners
set block [ord::get_db_block]
set reports [file dirname $::env(FLOW_OUT)]/reports
file mkdir $reports

# estimate clock wires on M5, whose resistance is about a third of the platform's clock figure
set_wire_rc -clock -layer M5

# level's own clock structure ahead of the tree
source flow/cts_$level.tcl

# take the SRAM clock pins off the clock nets
# The tree builder would put them on a macro tree of their own, clocked well ahead of the registers. An SRAM
# behind a clock gate of its own is taken off with its gate.
set sram_clocks {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "rsp_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
foreach {iterm net} $sram_clocks {
  set loads 0
  set gate ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set gate [$other getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $gate ne "" && [string match ICG* [[$gate getMaster] getName]] && ![dict exists $sram_gates [$gate getName]]} {
    set gate_clock [$gate findITerm CLK]
    dict set sram_gates [$gate getName] [list $gate [$gate_clock getNet]]
    $gate_clock disconnect
  }
}
puts "clock tree: [expr {[llength $sram_clocks] / 2}] SRAM clock pins and [dict size $sram_gates] SRAM clock gates taken off the tree"

# build the tree, skew bounded
# Long runs are buffered every 50 um in the lane and 100 um in the top, whose long runs are on its trunk, so that
# their delay is mostly in cells and follows the corner as the
# short branches do; a trunk of bare wire is relatively slower at the fast corner and skews hold there.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance

# hang each SRAM's clock pins on the register tree through a buffer of their own
# Only the tree's buffers are followed, never a clock gate, so an SRAM stays on its own clock.
# The buffer stands at the pins and is fed from the net that feeds the nearest leaf buffer, so the SRAM is
# clocked at about the registers' latency. It is the largest tree buffer, because an SRAM clock pin loads as
# much as a leaf of registers.
proc leaf_drivers {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isClocked] && ![[$inst getMaster] isBlock]} {
        set leaf 1
      } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$leaf} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend found [$iterm getInst]
        }
      }
    }
  }
  return $found
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set sram_pins {}
foreach {iterm net} $sram_clocks {
  dict lappend sram_pins [[$iterm getInst] getName] $iterm $net
}
set leaves {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {name pins} $sram_pins {
  lassign $pins first_pin root
  set gate ""
  foreach other [$root getITerms] {
    if {[$other isOutputSignal] && [dict exists $sram_gates [[$other getInst] getName]]} {
      lassign [dict get $sram_gates [[$other getInst] getName]] gate root
    }
  }

  # the nearest leaf buffer of the tree that fed the pins
  if {![dict exists $leaves [$root getName]]} {
    dict set leaves [$root getName] [leaf_drivers $root]
  }
  set box [$first_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach driver [dict get $leaves [$root getName]] {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]

  # a gated SRAM: its gate moves to the pins, in the strongest gate cell, fed one level above a leaf buffer
  # The gate is slower than a leaf buffer, and fed beside one it clocked the staging SRAM 61 ps after the
  # registers that write it, which left 1.5 ps of the SRAM's hold time at FF.
  if {$gate ne ""} {
    set upper [driver_of $feed]
    if {$upper ne "" && [string match BUF* [[$upper getMaster] getName]]} {
      set feed [[$upper findITerm A] getNet]
    }
    foreach {iterm net} $pins {
      $iterm connect $net
    }
    [$gate findITerm CLK] connect $feed
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    puts "clock tree: [$gate getName] at $name, fed from [$feed getName] beside [$nearest getName]"
    continue
  }

  # an ungated SRAM: a buffer of its own at the pins
  set load_pins {}
  foreach {iterm net} $pins {
    $iterm connect $feed
    lappend load_pins "$name/[[$iterm getMTerm] getName]"
  }
  insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins $load_pins \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] -buffer_name sram_clock -net_name sram_clock
  puts "clock tree: $load_pins fed from [$feed getName] beside [$nearest getName]"
}
detailed_placement

# the level's own changes to the finished tree
if {[llength [info procs after_tree]]} {
  after_tree
}

# time the tree with the constraints read again
read_constraints_on_tree
estimate_parasitics -placement
report_corners tree
report_clock_skew > $reports/cts_skew.rpt

# repair setup, then hold at both corners, unless the level repairs hold first on the global routes
repair_design
repair_timing -setup -setup_margin $setup_margin
if {![info exists repair_hold_after_tree] || $repair_hold_after_tree} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $dont_use_cells
}
detailed_placement
check_placement

# report both corners after repair
estimate_parasitics -placement
report_corners cts
report_clock_skew > $reports/cts_skew.rpt
if {[llength [info procs report_level_clock]]} {
  report_level_clock
}
report_checks -path_delay max -scene slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_hold.rpt
report_design_area

save_stage
