# Synthesis with every unit kept
# Environment: as synth.tcl

# keep every module with the ports of its text, each built in place with the whole design's timing
set_keep_hierarchy -all -in_place

# write the netlist flat, with each made-up cell name led by its module's path
rename write_netlist write_netlist_of_flow
proc write_netlist {out} {
  write_netlist_of_flow -flat -paths $out
}

# run the flow's own synthesis with these two changes
source [file join [file dirname [info script]] synth.tcl]
