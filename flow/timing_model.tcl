# Timing view of the lane at one corner

source flow/common.tcl
read_kit

# read one corner only, and constraints without port drivers
# With several corners loaded, every view would take the slow corner's clock-to-output.
set corner $::env(FLOW_CORNER)
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
set ::env(SDC_NO_DRIVERS) 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name rsp_lane_[string tolower $corner] -cell_name rsp_lane $::env(FLOW_OUT)
puts "timing model: wrote $::env(FLOW_OUT)"
