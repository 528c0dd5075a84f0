# Flow settings after placement, by stage

# clock tree: low-threshold buffers, skew bounded
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30
set clock_cluster_size 24
set clock_cluster_diameter 20
set clock_buffer_distance [dict get {lane 50 top 100} $level]

# clock gate of an SRAM behind a gate of its own: the strongest gate cell, since it drives the SRAM's pin alone
set sram_gate_cell ICGx5_ASAP7_75t_L

# top clock trunk: its cell, the row below the lanes, each lane's gate beside its tap, its wire on the upper layers
# The width is the narrowest wide wire of the layers' width table, and the spacing twice what that wire needs.
# The wire figures are M6's per micron at that width, for the trunk's own timing before routing.
set trunk_cell BUFx24_ASAP7_75t_L
set trunk_row_offset 10.0
set trunk_gate_offset 3.0
set trunk_gate_cell ICGx5_ASAP7_75t_L
set trunk_layers M6:M7
set trunk_width 0.16
set trunk_spacing 0.144
set trunk_wire_resistance 0.00237
set trunk_wire_capacitance 0.25

# repair after the tree
# Hold buffers may use the platform's delay cells, which the dont-use list otherwise bars.
set setup_margin 10
set hold_margin 12
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# routing: share of each lower layer held back from the global router, antenna margin in percent
set route_layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.1 M7 0.1}
set antenna_margin 10

# detailed route and fill
set route_end_iteration 64
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO on the routed design
# The setup margin covers the 13 ps by which the top's sign-off read its reset path worse than the flow.
set eco_rounds 3
set eco_setup_margin 15
set eco_hold_margin 5
