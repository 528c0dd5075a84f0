# Clock arrival by branch and hold buffers by class of path, on one stage database of the top
#
# Prints, for each group of clock sinks (registers behind each top clock gate, ungated registers, the lanes'
# clock pins, the SRAMs' clock pins), the clock arrival at the slow corner (late) and at the fast corner
# (early). Then it follows each hold buffer of the database back to its start points and on to its end points
# through buffers and up to a few levels of logic, counts the buffers by class of path (start group to end
# group), takes the hold buffers out, and reads the hold slack before repair of each class, the number of
# register data pins below each hold slack from 0 to 12 ps (what a repair margin of that size would buffer),
# and the worst hold path of the largest classes.
#
# Environment: FLOW_LEVEL=top, FLOW_IN=database, CLASSES_OUT=report file, CLASSES_SPEF_SLOW and
# CLASSES_SPEF_FAST (optional: parasitics of the routed database for the arrivals; placement estimates
# otherwise). The slacks before repair always rest on placement estimates, since the buffers come out.

source flow/common.tcl
source flow/corners.tcl
read_kit
open_corners
set block [ord::get_db_block]
set out [open $::env(CLASSES_OUT) w]
proc say {text} {
  puts $text
  puts $::out $text
}
set spef_read 0
if {[info exists ::env(CLASSES_SPEF_SLOW)] && $::env(CLASSES_SPEF_SLOW) ne ""} {
  read_spef -corner slow $::env(CLASSES_SPEF_SLOW)
  read_spef -corner fast $::env(CLASSES_SPEF_FAST)
  set spef_read 1
}
read_constraints_on_tree
if {!$spef_read} {
  estimate_parasitics -placement
}
say "classes: database $::env(FLOW_IN), parasitics [expr {$spef_read ? {from SPEF} : {placement estimate}}]"

# the lanes' own clock insertion, from their timing views: late at slow, early at fast
proc lane_insertion {lib type} {
  set file [open $lib]
  set text [read $file]
  close $file
  set at [string first "timing_type : $type" [string range $text [string first {pin("clk")} $text] end]]
  set rest [string range $text [expr {[string first {pin("clk")} $text] + $at}] end]
  regexp {values\("([0-9.]+),} $rest -> first
  return $first
}
set lane_late [lane_insertion $lane_views/rsp_lane_slow.lib max_clock_tree_path]
set lane_early [lane_insertion $lane_views/rsp_lane_fast.lib min_clock_tree_path]
say "classes: lane clock insertion $lane_late ps late at slow, $lane_early ps early at fast (timing views, smallest slew)"

# the net's driving instance, or the port
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# the clock gates above a clock sink, nearest first
set gate_cache {}
proc gates_above {net} {
  global gate_cache
  set key [$net getName]
  if {[dict exists $gate_cache $key]} {
    return [dict get $gate_cache $key]
  }
  set gates {}
  set iterm [driver $net]
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gates [concat [list [$inst getName]] [gates_above [[$inst findITerm CLK] getNet]]]
    } elseif {[is_buffer $inst]} {
      set gates [gates_above [[$inst findITerm A] getNet]]
    }
  }
  dict set gate_cache $key $gates
  return $gates
}

# the group of a clocked instance: its lane, SRAM, or the top clock gate nearest the clock port
proc short_gate {name} {
  regsub {^u_clock_ctrl\.} $name {} name
  regsub {\.u_icg$} $name {} name
  return $name
}
proc sink_group {inst clock_net} {
  set master [$inst getMaster]
  if {[$master getName] eq "rsp_lane"} {
    return "lane clock pin"
  }
  if {[$master isBlock]} {
    return "SRAM clock pin"
  }
  set gates [gates_above $clock_net]
  if {[llength $gates] == 0} {
    return "register, no gate"
  }
  return "register under [short_gate [lindex $gates end]]"
}

# clock arrival of every sink, by group
set group_of {}
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[string match ICG* [$master getName]]} {
      continue
    }
    set group [sink_group $inst [$iterm getNet]]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$group eq "lane clock pin"} {
      dict lappend arrivals "lane registers (pin + insertion)" [list [expr {$late + $lane_late}] [expr {$early + $lane_early}]]
    }
    dict lappend arrivals $group [list $late $early]
    dict set group_of [$inst getName] $group
    break
  }
}
proc stats {values index} {
  set list [lmap value $values {lindex $value $index}]
  set sorted [lsort -real $list]
  set sum 0.0
  foreach value $list {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $list]}] [lindex $sorted end]]
}
say ""
say [format "%-44s %7s  %-26s  %-26s" "clock sinks" "count" "slow late min/mean/max ps" "fast early min/mean/max ps"]
set group_mean {}
foreach group [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $group]
  lassign [stats $values 0] slow_min slow_mean slow_max
  lassign [stats $values 1] fast_min fast_mean fast_max
  dict set group_mean $group [list $slow_mean $fast_mean]
  say [format "%-44s %7d  %6.0f %6.0f %6.0f        %6.0f %6.0f %6.0f" $group [llength $values] \
    $slow_min $slow_mean $slow_max $fast_min $fast_mean $fast_max]
}

# the class of a pin at the end of a walk: a register's group, a lane, an SRAM or a port
proc pin_group {iterm} {
  global group_of
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "rsp_lane"} {
    return "lane pin"
  }
  if {[$master isBlock]} {
    return "SRAM pin"
  }
  if {[dict exists $group_of [$inst getName]]} {
    return [dict get $group_of [$inst getName]]
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gate enable"
  }
  return ""
}

# start groups behind a net, through buffers and up to four levels of logic
proc starts_of {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found "input port"
    }
  }
  set iterm [driver $net]
  if {$iterm eq ""} {
    return $found
  }
  set inst [$iterm getInst]
  set group [pin_group $iterm]
  if {$group ne "" && $group ne "clock gate enable"} {
    return [lsort -unique [concat $found [list $group]]]
  }
  if {[is_buffer $inst]} {
    return [lsort -unique [concat $found [starts_of [[$inst findITerm A] getNet] $depth]]]
  }
  if {$depth >= 4} {
    return [lsort -unique [concat $found [list "deep logic"]]]
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set found [concat $found [starts_of [$input getNet] [expr {$depth + 1}]]]
    }
  }
  return [lsort -unique $found]
}

# end groups ahead of a net, with the end pins
proc ends_of {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list "output port" [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set group [pin_group $iterm]
    if {$group ne ""} {
      lappend found [list $group "[$inst getName]/[[$iterm getMTerm] getName]"]
      continue
    }
    if {$depth >= 4 && ![is_buffer $inst]} {
      lappend found [list "deep logic" ""]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [concat $found [ends_of [$output getNet] [expr {[is_buffer $inst] ? $depth : $depth + 1}]]]
      }
    }
  }
  return $found
}

# hold buffers of the database by class
set hold_insts {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_insts $inst
  }
}
set class_count {}
set class_ends {}
foreach inst $hold_insts {
  set starts [starts_of [[$inst findITerm A] getNet] 0]
  set ends {}
  set end_pins {}
  foreach pair [ends_of [[$inst findITerm Y] getNet] 0] {
    lassign $pair group pin
    lappend ends $group
    if {$pin ne ""} {
      lappend end_pins $pin
    }
  }
  set starts [join [lsort -unique $starts] " + "]
  set ends [join [lsort -unique $ends] " + "]
  set class "$starts -> $ends"
  dict incr class_count $class
  foreach pin $end_pins {
    dict set class_ends $class $pin 1
  }
}
say ""
say "hold buffers (instances named hold*): [llength $hold_insts]"
say [format "%7s  %s" "buffers" "class: start groups -> end groups"]
set classes [lsort -stride 2 -index 1 -integer -decreasing $class_count]
foreach {class count} $classes {
  say [format "%7d  %s" $count $class]
}

# hold slack before repair: the hold buffers taken out, placement estimates
if {[llength $hold_insts]} {
  remove_buffers {*}[lmap inst $hold_insts {$inst getName}]
}
estimate_parasitics -placement
say ""
say "hold slack at the end pins of each class with the hold buffers taken out (placement estimate), worst of both corners"
say [format "%7s %7s %9s  %s" "buffers" "ends" "hold WNS" "class"]
set worst_pins {}
foreach {class count} $classes {
  if {![dict exists $class_ends $class]} {
    say [format "%7d %7d %9s  %s" $count 0 "-" $class]
    continue
  }
  set worst ""
  set worst_pin ""
  foreach pin_name [dict keys [dict get $class_ends $class]] {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "classes: no timing pin $pin_name"
    }
    set slack [get_property $pin slack_min]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  lappend worst_pins $class $worst_pin
  say [format "%7d %7d %9.1f  %s" $count [dict size [dict get $class_ends $class]] $worst $class]
}
# endpoints by hold slack with the hold buffers out: how many a margin of each size would buffer
set bounds {0 2 4 6 8 10 12}
set counts [lrepeat [llength $bounds] 0]
set ends 0
set by_pin {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin is_clock]} {
    continue
  }
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e6} {
    continue
  }
  incr ends
  if {$slack < 0} {
    set name [get_property $pin lib_pin_name]
    if {$name ni {D SI SE}} {
      set name "SRAM pin"
    }
    dict incr by_pin $name
  }
  for {set i 0} {$i < [llength $bounds]} {incr i} {
    if {$slack < [lindex $bounds $i]} {
      lset counts $i [expr {[lindex $counts $i] + 1}]
    }
  }
}
say ""
say "register data pins by hold slack with the hold buffers out (placement estimate): $ends timed"
foreach bound $bounds count $counts {
  say [format "  below %2d ps: %6d" $bound $count]
}
say "  below 0 ps by register pin: $by_pin"
say ""
say "worst hold path of the ten largest classes"
foreach {class pin} [lrange $worst_pins 0 19] {
  say "== $class"
  close $out
  report_checks -path_delay min -to $pin -format full_clock_expanded -fields {slew cap input_pins} -digits 1 >> $::env(CLASSES_OUT)
  set out [open $::env(CLASSES_OUT) a]
}
close $out
