# Floorplan and clock figures of one level

# inputs from the environment
set level $::env(MEASURE_LEVEL)
set def_file $::env(MEASURE_DEF)
set spef $::env(MEASURE_SPEF)
set corner $::env(MEASURE_CORNER)
set ::env(FLOW_LEVEL) $level
source flow/settings.tcl
puts "measure: $level from $def_file, corner $corner"

# layout and timing views of the corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set corner_tag [dict get {slow SS fast FF} $corner]
# one file a group and threshold voltage, the earliest by date where the kit holds two
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
  }
}
foreach name $macro_names($level) {
  read_liberty $lib_dir/$name.lib
}
if {$level eq "top"} {
  read_liberty $lane_views/rsp_lane_${corner}.lib
}
read_def $def_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# die, core and cell area
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($units)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($units)}]
set cell_area 0.0
set macro_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|FILLCELL|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($units) / $units}]
  if {[$master getName] eq "rsp_lane"} {
    set block_area [expr {$block_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "MEASURE die_um %.2f %.2f" [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
puts [format "MEASURE core_um %.2f %.2f" $core_width $core_height]
puts [format "MEASURE area_um2 %.1f %.1f %.1f" $cell_area $macro_area $block_area]

# signal pins by die edge
set sides {south 0 north 0 west 0 east 0 inside 0}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {
    dict incr sides south
  } elseif {[$box yMax] >= [$die yMax]} {
    dict incr sides north
  } elseif {[$box xMin] <= [$die xMin]} {
    dict incr sides west
  } elseif {[$box xMax] >= [$die xMax]} {
    dict incr sides east
  } else {
    dict incr sides inside
  }
}
puts "MEASURE pins $sides"

# lane outlines in the top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsp_lane"} {
    set box [$inst getBBox]
    puts [format "MEASURE lane %s %.3f %.3f %.3f %.3f %s" [$inst getName] [expr {[$box xMin] / double($units)}] \
      [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}] \
      [$inst getOrient]]
  }
}

# clock tree: largest fanout of a clock net straight to registers
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set widest 0
foreach pin [all_registers -clock_pins] {
  set net [get_nets -of_objects $pin]
  set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
  if {$fanout > $widest} {
    set widest $fanout
  }
}
puts "MEASURE widest_clock_leaf_net $widest"
set buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkload|cts)} [$inst getName]]} {
    incr buffers
  }
}
puts "MEASURE clock_tree_cells $buffers"

# parasitics
if {$spef eq "estimate"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef
}

# skew and insertion delay at the registers
foreach check {setup hold} {
  with_output_to_variable text {report_clock_skew -$check -digits 1}
  puts $text
  set clocks_seen {}
  foreach {line clock} [regexp -all -inline -line {^Clock (\S+)$} $text] {
    lappend clocks_seen $clock
  }
  set values [regexp -all -inline -line "^ *(-?\[0-9.\]+) $check skew" $text]
  foreach clock $clocks_seen {line value} $values {
    puts "MEASURE skew $check $clock $value"
  }
}
report_clock_latency -digits 1
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latest -1e9
  set earliest 1e9
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
    set sum [expr {$sum + ($late + $early) / 2.0}]
    incr count
  }
  if {$count} {
    puts [format "MEASURE latency %s %d %.1f %.1f %.1f" $name $count $earliest [expr {$sum / $count}] $latest]
  }
}

# clock arrival at the lanes' clock pins
if {$level eq "top"} {
  foreach pin [get_pins u_lane*/clk] {
    puts [format "MEASURE lane_clock %s %.1f %.1f" [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
puts "measure: done"
