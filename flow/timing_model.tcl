# Timing view of a routed level at one corner

source flow/common.tcl
read_kit

# read one corner only, and constraints without port drivers
# With several corners loaded, every view would take the slow corner's clock-to-output.
set corner $::env(FLOW_CORNER)
set dates {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
set libs {}
foreach vt {RVT LVT SLVT} {
  dict for {group date} $dates {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
# The top reads its lanes by the view of the same corner.
set lane_view [dict get {SS slow TT typical FF fast} $corner]
set macro_libs [lmap lib $macro_libs {string map [list rsp_lane_slow.lib rsp_lane_$lane_view.lib] $lib}]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# time the routed wires
source $platform_dir/setRC.tcl
use_extraction_rules $platform_dir/rcx_patterns.rules
extract_for_timing
puts [format "timing model: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $::env(FLOW_OUT)
puts "timing model: wrote $::env(FLOW_OUT)"
