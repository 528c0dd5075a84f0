# Global route and repair on its wires

source flow/common.tcl
source flow/corners.tcl
read_kit
open_corners
read_constraints_on_tree
# the level's own set-up of the stage, if it has one
if {[file exists flow/global_route_$level.tcl]} {
  source flow/global_route_$level.tcl
}
set reports [file dirname $::env(FLOW_OUT)]/reports
file mkdir $reports

# keep a share of each lower layer for the detailed router's access to pins
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# route on gcells, keeping what overflows for the report
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_corners global_route
if {$level eq "top"} {
  source flow/trunk_report.tcl
  report_trunk global_route
}

# repair setup, then hold, on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
detailed_placement
global_route -end_incremental
check_placement

# antennas on the global routes
set antennas [check_antennas -report_file $reports/antenna_global.rpt]
puts "route: $antennas antenna violations on the global routes"
if {$antennas > 0} {
  repair_antennas -ratio_margin $antenna_margin
  check_antennas -report_file $reports/antenna_global_repaired.rpt
}

# report both corners on the repaired routes
estimate_parasitics -global_routing
report_corners repaired_route
report_checks -path_delay max -scene slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/global_route_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt
report_wire_length -summary -global_route
report_design_area

save_stage
