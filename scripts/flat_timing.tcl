# Flat timing of the top with its lanes

# inputs from the environment
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set view $::env(FLAT_VIEW)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set lane_spef $::env(FLAT_LANE_SPEF)
set lane_lib $::env(FLAT_LANE_LIB)
set clocks $::env(FLAT_CLOCKS)
set out $::env(FLAT_OUT)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
puts "flat: $view timing, mode $mode, corner $corner, clocks $clocks"

# standard cells of the corner, then the SRAMs
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
# one file a group and threshold voltage, the earliest by date where the kit holds two
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram7_256x34 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# netlists: the lane's gates, or its timing view
if {$view eq "flat"} {
  read_verilog $lane_netlist
} else {
  read_liberty $lane_lib
}
read_verilog $top_netlist
link_design rsp_top
puts "flat: linked [llength [get_cells -hierarchical *]] instances"

# parasitics of the top and of each lane copy
read_spef $top_spef
if {$view eq "flat"} {
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
}
puts "flat: parasitics read"

# constraints of the mode
set ::env(SIGNOFF_MODE) $mode
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc constraints/rsp_top.sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# lane SRAM derates
# The top's constraints derate only the top's own SRAM views. Flat, the lanes' SRAMs are timed here too, so they
# take the same doubled derate as in the lane's constraints, because their Liberty is a typical view only.
if {$view eq "flat"} {
  set lane_srams [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
  set_timing_derate -early 0.90 -cell_delay $lane_srams
  set_timing_derate -late 1.10 -cell_delay $lane_srams
}

# whole-design slack
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
puts [format "FLAT view=%s mode=%s corner=%s setup_wns=%.1f setup_tns=%.1f hold_wns=%.1f hold_tns=%.1f" \
  $view $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

# worst path of the whole design
foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    puts [format "FLAT_WORST view=%s mode=%s corner=%s check=%s slack=%.1f from=%s to=%s" $view $mode $corner $check \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# paths across the lane boundary, into and out of the lanes
set lane_inputs {}
set lane_outputs {}
foreach lane $lanes {
  lappend lane_inputs {*}[get_pins $lane/* -filter "direction == input"]
  lappend lane_outputs {*}[get_pins $lane/* -filter "direction == output"]
}
puts "flat: [llength $lane_inputs] lane inputs, [llength $lane_outputs] lane outputs"
set report [open $out/paths_${view}_${mode}_${corner}.rpt w]
foreach {direction pins} [list inbound $lane_inputs outbound $lane_outputs] {
  foreach {check delay} {setup max hold min} {
    # On the lane's views an inbound path ends at the lane pin, where the view holds its check.
    set through [list -through $pins]
    if {$view eq "views" && $direction eq "inbound"} {
      set through [list -to $pins]
    }
    set paths [find_timing_paths {*}$through -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "FLAT_PATH view=$view mode=$mode corner=$corner direction=$direction check=$check none"
      continue
    }
    foreach path $paths {
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts [format "FLAT_PATH view=%s mode=%s corner=%s direction=%s check=%s slack=%.1f from=%s to=%s" \
        $view $mode $corner $direction $check $slack $start $end]
    }
    puts $report "== $direction $check"
    with_output_to_variable text {
      report_checks {*}$through -path_delay $delay -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    puts $report $text
  }
}
close $report
puts "flat: done"
