# Worst port paths of a routed level under one set of constraints, at one corner
#
# Reads the level's final database with its SPEF at one corner (the top with the lane's view of that
# corner) and either the constraints of constraints/ on the built tree or a hand-off SDC, in func mode,
# and prints the worst slack from the inputs (setup and hold) and to the outputs (setup and hold).
#
# Environment: FLOW_LEVEL=lane or top, FLOW_IN=final database, FLOW_CORNER=SS or FF, SIGNOFF_MODE=func,
# PORT_SDC=constraints or the path of a hand-off SDC. Fails when a port class has no constrained path.

source flow/common.tcl
source flow/corners.tcl
read_kit

source flow/routed_corner.tcl
read_routed_corner

set sdc $::env(PORT_SDC)
if {$sdc eq "constraints"} {
  read_constraints_on_tree
} else {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# signal ports: the clock ports left out
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

proc worst {kind args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "port slack: no constrained path for $kind"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {$slack eq "" || $slack eq "INF"} {
    error "port slack: $kind has no slack"
  }
  return [format "%.1f (%s -> %s)" $slack [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set label [expr {$sdc eq "constraints" ? "constraints" : "hand-off"}]
puts "port slack: $::env(FLOW_LEVEL) $corner_name $label input setup [worst {input setup} -from $inputs -path_delay max]"
puts "port slack: $::env(FLOW_LEVEL) $corner_name $label input hold [worst {input hold} -from $inputs -path_delay min]"
puts "port slack: $::env(FLOW_LEVEL) $corner_name $label output setup [worst {output setup} -to $outputs -path_delay max]"
puts "port slack: $::env(FLOW_LEVEL) $corner_name $label output hold [worst {output hold} -to $outputs -path_delay min]"
