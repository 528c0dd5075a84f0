# Global placement

source flow/common.tcl
read_kit
open_stage

# spread the cells, weighting nets by timing
global_placement -timing_driven -density $place_density -random_seed $seed

# time the placement
estimate_parasitics -placement
report_slack global_place

save_stage
