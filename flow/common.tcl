# Common set-up of a stage

source flow/settings.tcl

# layout tool hooks
source $::env(FLOW_HOOKS)

# read the kit
proc read_kit {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# read timing views of the slow corner
proc read_views {} {
  global slow_libs macro_libs
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
}

# open the previous stage's database
proc open_stage {} {
  global sdc_file platform_dir signal_layers clock_layers level
  read_views
  read_db $::env(FLOW_IN)
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
  set_dont_use $::dont_use_cells
}

# save a stage as database and DEF
proc save_stage {} {
  write_db $::env(FLOW_OUT)
  write_def [file rootname $::env(FLOW_OUT)].def
  puts "stage: wrote $::env(FLOW_OUT)"
}

# slack summary of the slow corner
proc report_slack {tag} {
  puts "slack $tag: WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
}
