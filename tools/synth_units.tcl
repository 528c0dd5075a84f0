# Synthesis with every unit kept
# Environment: as synth.tcl, without SYNTH_STAGES

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# read the slow-corner cells, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# keep every register by its source name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# tie cells, one for each constant output
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# keep every module with the ports of its text, each built in place with the whole design's timing
set_keep_hierarchy -all -in_place

# read the design
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_FILES)

# read constraints in the flow's mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# build as the flow does, then report each module
synthesize -effort medium -seed 0
report_results
report_cell_usage

# write one flat netlist whose made-up cell names begin with their module's path
write_netlist -flat -paths $out
puts "synthesis: wrote $out"
