# ECO constraints of the top: a hold margin of their own on the input ports
#
# Flat timing of the top with its four lanes counts the port budgets from a mean clock arrival that takes in
# the lanes' registers, and so reads an input's hold check up to 8.4 ps worse than the top's own timing
# (runs/own_scripts_second.rst). For the ECO alone, each input's earliest arrival is taken this much
# earlier, so that hold repair leaves the margin on every input path; sign-off reads the constraints as
# written.
set eco_input_hold_margin 12
source flow/hold_margin_top.tcl
set core_reference [at_mean_arrival clk]
set management_reference [at_mean_arrival pclk]
set core_inputs [get_ports {ing_* axr_* axw*} -filter "direction == input"]
set management_inputs [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$core_reference -min -$eco_input_hold_margin $core_inputs
set_input_delay {*}$management_reference -min -$eco_input_hold_margin $management_inputs
puts [format "eco: input hold margin of %d ps on %d core and %d management inputs" $eco_input_hold_margin \
  [llength $core_inputs] [llength $management_inputs]]

# fill of the top's rows: the kit's decoupling cells first, then its fillers
# The top's rows are mostly empty; with fillers alone they took 2.6 million cells, most of its database.
set filler_cells [concat {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
  DECAPx1_ASAP7_75t_R} $filler_cells]
