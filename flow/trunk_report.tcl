# Clock arrivals along the top's trunk

# the lane's own insertion delay from one of its timing views
proc lane_view_insertion {corner type} {
  set file [open $::lane_views/rsp_lane_$corner.lib]
  set text [read $file]
  close $file
  set clock [string first {pin("clk")} $text]
  set at [string first "timing_type : $type" [string range $text $clock end]]
  regexp {values\("([0-9.]+),} [string range $text [expr {$clock + $at}] end] -> first
  return $first
}

# late and early arrivals of the top's own registers of clk, by their clock pins, as two lists
proc top_register_arrivals {} {
  set max_values {}
  set min_values {}
  foreach pin [get_pins -hierarchical */CLK -filter "is_register_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || [lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk"} {
      continue
    }
    set max [get_property $pin arrival_max_rise]
    if {$max eq "" || $max > 1e6} {
      continue
    }
    lappend max_values $max
    lappend min_values [get_property $pin arrival_min_rise]
  }
  return [list $max_values $min_values]
}

# print the head of the top's tree, the lanes' pins and registers, and once the tree stands the top's registers,
# late at SS and early at FF
proc report_trunk {tag {registers 1}} {
  set block [ord::get_db_block]
  set lines {}
  foreach pin [get_pins -quiet clock_top_head/Y] {
    lappend lines [format "trunk %s: %s at %.1f ps (SS) and %.1f ps (FF)" $tag [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  set late [lane_view_insertion slow max_clock_tree_path]
  set early [lane_view_insertion fast min_clock_tree_path]
  foreach pin [lsort [lmap pin [get_pins u_lane*/clk] {get_full_name $pin}]] {
    set max [get_property [get_pins $pin] arrival_max_rise]
    set min [get_property [get_pins $pin] arrival_min_rise]
    lappend lines [format "trunk %s: %s at %.1f / %.1f ps, its registers at %.1f / %.1f ps" $tag $pin \
      $max $min [expr {$max + $late}] [expr {$min + $early}]]
  }

  if {!$registers} {
    foreach line $lines {
      puts $line
    }
    return $lines
  }

  lassign [top_register_arrivals] max_values min_values
  set max_values [lsort -real $max_values]

  # the registers at the ports of clk, whose mean arrival sign-off's clocks check gives as the latency
  set port_cells {}
  foreach pin [get_fanout -from [get_ports {ing_* axr_* axw*} -filter "direction == input"] -endpoints_only] {
    dict set port_cells [get_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [get_ports {ing_* axr_* axw*} -filter "direction == output"] -startpoints_only] {
    if {![get_property $pin is_port]} {
      dict set port_cells [get_name [get_cells -of_objects $pin]] 1
    }
  }
  set port_values {}
  foreach cell [dict keys $port_cells] {
    set pin [get_pins -quiet $cell/CLK]
    if {$pin ne ""} {
      lappend port_values [get_property $pin arrival_max_rise]
    }
  }
  set min_values [lsort -real $min_values]
  set mean [expr {[tcl::mathop::+ {*}$max_values] / [llength $max_values]}]
  lappend lines [format "trunk %s: %d top registers at %.1f to %.1f ps (SS, mean %.1f) and %.1f to %.1f ps (FF)" $tag \
    [llength $max_values] [lindex $max_values 0] [lindex $max_values end] $mean [lindex $min_values 0] [lindex $min_values end]]
  lappend lines [format "trunk %s: %d port registers at %.1f ps mean (SS)" $tag [llength $port_values] \
    [expr {[tcl::mathop::+ {*}$port_values] / [llength $port_values]}]]
  foreach line $lines {
    puts $line
  }
  return $lines
}
