# Slow and fast corners of the layout stages after placement

source flow/settings_route.tcl

# cell libraries of one corner, one file a group and threshold voltage
proc corner_libs {corner} {
  global lib_dir
  set dates {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
  set libs {}
  foreach vt {RVT LVT SLVT} {
    dict for {group date} $dates {
      set lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
      lappend libs $lib
    }
  }
  return $libs
}

# read both corners, the SRAMs' single view in each
# The lane's own views are read at the top by corner.
proc read_corners {} {
  global macro_libs level lane_views
  define_corners slow fast
  foreach {corner kit} {slow SS fast FF} {
    foreach lib [corner_libs $kit] {
      read_liberty -corner $corner $lib
    }
    foreach lib $macro_libs {
      if {$level eq "top" && [string match */rsp_lane_slow.lib $lib]} {
        set lib $lane_views/rsp_lane_$corner.lib
      }
      read_liberty -corner $corner $lib
    }
  }
}

# open a stage after placement at both corners
proc open_corners {} {
  global sdc_file platform_dir signal_layers clock_layers level
  read_corners
  read_db $::env(FLOW_IN)
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
  set_dont_use $::dont_use_cells
}

# read the constraints again with the clock tree in place
# Port budgets then count from the tree's mean arrival, as sign-off reads them.
proc read_constraints_on_tree {} {
  global sdc_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

# setup and hold summary of both corners
proc report_corners {tag} {
  foreach corner {slow fast} {
    set setup [sta::worst_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    puts [format "slack %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $tag $corner \
      $setup [sta::total_negative_slack -max -scene $corner] $hold [sta::total_negative_slack -min -scene $corner]]
  }
}

# count the router's markers on the routed design, by a check alone
proc router_markers {report} {
  detailed_route -check_only -output_drc $report -verbose 0
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}
