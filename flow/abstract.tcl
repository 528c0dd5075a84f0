# Abstract of a routed level: the lane for the top, and the top for the chip

source flow/common.tcl
read_kit
read_db $::env(FLOW_IN)
file mkdir [file dirname $::env(FLOW_OUT)]
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)
puts "abstract: wrote $::env(FLOW_OUT)"
