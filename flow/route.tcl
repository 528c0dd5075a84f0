# Detailed route, antennas and fill

source flow/common.tcl
source flow/corners.tcl
read_kit
open_corners
read_constraints_on_tree
set reports [file dirname $::env(FLOW_OUT)]/reports
file mkdir $reports

# route on the tracks along the global guides
set_global_routing_layer_adjustment * 0
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set markers [router_markers $reports/route_drc_check.rpt]
puts "route: router markers after detailed route: $markers"

# antennas by the technology's rules
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "route: $antennas antenna violations after detailed route"

# fill every gap in the rows
filler_placement $filler_cells
global_connect
check_placement
set wiring [count_wiring_faults]
puts "route: $wiring wiring faults"

# time the routed wires at both corners
extract_for_timing
report_corners routed
report_checks -path_delay max -scene slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/route_hold.rpt
report_wire_length -summary -detailed_route
report_design_area

save_stage
