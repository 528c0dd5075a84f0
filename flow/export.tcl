# Export of the placed design for sign-off and the top

source flow/common.tcl
read_kit
open_stage
set out [file dirname $::env(FLOW_OUT)]

# placed layout and netlist
write_def $out/placed.def
write_verilog $out/placed.v

save_stage
