# ECO on the routed design: the last setup and hold misses

source flow/common.tcl
source flow/corners.tcl
read_kit
open_corners
read_constraints_on_tree
# the level's own ECO constraints, if it has any
if {[file exists flow/eco_$level.tcl]} {
  source flow/eco_$level.tcl
}
use_extraction_rules $platform_dir/rcx_patterns.rules
set reports [file dirname $::env(FLOW_OUT)]/reports
file mkdir $reports

# time the routed design as it stands
extract_for_timing
report_corners before_eco
report_checks -path_delay max -scene slow -group_path_count 20 -digits 1 > $reports/eco_before_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -digits 1 > $reports/eco_before_hold.rpt

# repair on extracted wires, routing each round again
# The fillers come out first, so that new cells find room, and go back at the end.
remove_fillers
# the level's own edits ahead of the repair, if it has any
if {[info procs before_eco_repair] ne ""} {
  before_eco_repair
}
unset_dont_use $hold_cells
repair_on_routes $eco_rounds $eco_setup_margin $eco_hold_margin
set_dont_use $dont_use_cells

# fill again and check the route
filler_placement $filler_cells
global_connect
check_placement
set markers [router_markers $reports/eco_drc.rpt]
puts "route: router markers after the ECO: $markers"
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
puts "route: $antennas antenna violations after the ECO"

# report both corners after the ECO
extract_for_timing
report_corners eco
report_checks -path_delay max -scene slow -group_path_count 20 -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -digits 1 > $reports/eco_hold.rpt
report_design_area

save_stage
