# Flow settings by stage

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set design [dict get {lane rsp_lane top rsp_top} $level]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set seed 1

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set macro_names(lane) {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64}
set macro_names(top) {fakeram7_256x34 fakeram7_64x256}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names($level) {
  lappend macro_lefs $platform_dir/lef/$name.lef
  lappend macro_libs $lib_dir/$name.lib
}

# the lane as a block of the top
set build_dir build
if {[info exists ::env(FLOW_BUILD)] && $::env(FLOW_BUILD) ne ""} {
  set build_dir $::env(FLOW_BUILD)
}
set lane_views $build_dir/lane/views
if {$level eq "top"} {
  lappend macro_lefs $lane_views/rsp_lane.lef
  lappend macro_libs $lane_views/rsp_lane_slow.lib
}

# constraints
set sdc_file constraints/$design.sdc

# routing layers
set signal_layers(lane) M2-M6
set signal_layers(top) M2-M7
set clock_layers(lane) M4-M6
set clock_layers(top) M4-M7

# floorplan of the lane
set lane_utilization 0.54
set lane_aspect 1.5
set lane_repair_growth 0.10
set lane_core_margin 1.08
set lane_channel 10.0
set lane_macro_halo 1.0

# lane macros: master, then instance patterns
set lane_macros(lengths) {fakeram7_64x256 *segment* *lengths*}
set lane_macros(residue) {fakeram7_64x256 *residue*}
set lane_macros(cursor) {fakeregfile_64x64 *}
set lane_macros(address_even) {fakeram_256x64 *even*}
set lane_macros(address_odd) {fakeram_256x64 *odd*}

# floorplan of the top
set top_core_margin 2.16
set top_lane_channel 10.0
set top_band_height 120.0
set top_macro_halo 2.0
set top_sram_y 8.0
set top_crossbar_width 60.0
set top_staging_gap 40.0

# top macros: master, then instance pattern
set top_macros(directory0) {fakeram7_256x34 *directory*bank0*}
set top_macros(directory1) {fakeram7_256x34 *directory*bank1*}
set top_macros(staging) {fakeram7_64x256 *staging*}
set top_lane_pattern {*u_lane%d*}

# top ports by interface
set top_pins(apb) {apb_* pclk presetn}
set top_pins(read) {axr_*}
set top_pins(write0) {axw0_*}
set top_pins(ingress) {ing_*}
set top_pins(clock) {clk rst_n}
set top_pins(write1) {axw1_*}
set top_pins(test) {scan_en test_mode}
set top_pins(scan) {scan_in* scan_out*}
set top_own_chains 5
set lane_control_position 0.28

# pins
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4}

# lane ports by interface
set lane_pins(inbound) {in_*}
set lane_pins(refill) {refill_* entry_*}
set lane_pins(status) {done_* lane_idle error_*}
set lane_pins(control) {clk rst_n scan_en test_mode scan_in* scan_out*}
set lane_pins(write) {aw_* w_*}

# taps
set tap_distance 25
set row_min_width 14

# placement
set place_density 0.62

# cells that repair must not use
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* ICG*}

# scan
set scan_chains(lane) 4
set scan_chains(top) 4
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
