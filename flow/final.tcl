# Final files of a routed level

source flow/common.tcl
source flow/corners.tcl
read_kit
open_corners
read_constraints_on_tree
use_extraction_rules $platform_dir/rcx_patterns.rules
set out [file dirname $::env(FLOW_OUT)]
set reports $out/reports
file mkdir $reports

# layout and netlist
write_def $out/final.def
write_verilog $out/final.v

# parasitics of each corner
# The platform has one set of extraction rules, so both files hold the same wires.
extract_parasitics
foreach corner {slow fast} {
  write_spef $out/final_$corner.spef
}
extract_for_timing

# figures of the final layout
report_corners final
set markers [router_markers $reports/final_drc.rpt]
puts "final: router markers $markers"
puts "final: antenna violations [check_antennas -report_file $reports/final_antenna.rpt]"
puts "final: wiring faults [count_wiring_faults]"
set cells 0
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER}} {
    incr fillers
  } else {
    incr cells
  }
}
puts "final: $cells cells and $fillers fillers"
report_design_area
report_clock_skew > $reports/final_skew.rpt
report_checks -path_delay max -scene slow -group_path_count 50 -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 50 -fields {slew cap fanout} -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

save_stage
