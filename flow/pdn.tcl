# Power grid

source flow/common.tcl
read_kit
open_stage

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid of the level
source flow/pdn_$level.tcl
pdngen

save_stage
