# Repair and legalization after placement

source flow/common.tcl
read_kit
open_stage
set reports [file dirname $::env(FLOW_OUT)]/reports
file mkdir $reports

# buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
repair_design
detailed_placement
estimate_parasitics -placement
report_slack repair_design

# repair setup on placement wires
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

# report the placed slow corner with scan, gates, derates and uncertainty
estimate_parasitics -placement
report_slack placed
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/place_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area

save_stage
