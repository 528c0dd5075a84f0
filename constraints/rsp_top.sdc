# Top level constraints

# pick the mode
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# core clock
set clock_period 909
if {$mode eq "shift"} {
  set clock_period 10000
}
create_clock -name clk -period $clock_period [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# uncertainty
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM views
# The SRAM Liberty has a typical view only, so its cells carry twice the standard derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeram7_64x256}]

# test controls
# Functional mode holds scan and test logic off.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# Shift mode holds the scan multiplexers on their scan inputs and every clock gate open.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set management [at_mean_arrival pclk]

# ingress streams from the transport engine
set_input_delay {*}$core -max 364 [get_ports ing_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports ing_* -filter "direction == input"]
set_output_delay {*}$core -max 364 [get_ports ing_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports ing_* -filter "direction == output"]

# AXI4 read port to the host fabric
set_input_delay {*}$core -max 455 [get_ports axr_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports axr_* -filter "direction == input"]
set_output_delay {*}$core -max 455 [get_ports axr_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports axr_* -filter "direction == output"]

# AXI4 write ports to the host fabric
set_input_delay {*}$core -max 455 [get_ports axw* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports axw* -filter "direction == input"]
set_output_delay {*}$core -max 455 [get_ports axw* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports axw* -filter "direction == output"]

# APB from the management complex
set_input_delay {*}$management -max 4500 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$management -min 0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$management -max 4500 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$management -min 0 [get_ports apb_* -filter "direction == output"]

# resets at the pins
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$management -max 0 [get_ports presetn]
set_input_delay {*}$management -min 0 [get_ports presetn]
# The core reset is asynchronous at the pin and enters through a reset synchronizer, so its wire is bounded to one core cycle.
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]
# The core reset's synchronizer takes any arrival, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
# The AXI request valids leave through a gate of the rst_n pin, so that they fall with it. The bound is the
# one period and the valid port's 455 ps budget, so that, with the pin taken to arrive at the mean clock
# arrival like every port, each valid is low at its port within one period of the clk edge at the root.
set_max_delay -ignore_clock_latency 1364 -from [get_ports rst_n] -to [get_ports {axr_arvalid axw0_awvalid axw0_wvalid axw1_awvalid axw1_wvalid}]
# The APB reset is asynchronous at the pin and enters through a reset synchronizer, so its wire is bounded to one APB cycle.
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
# The APB reset's synchronizer takes any arrival, so it has no hold check.
set_false_path -hold -from [get_ports presetn]

# scan and test controls
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]}]
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 250 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 250 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$management -max 250 [get_ports {scan_in[4]}]
set_input_delay {*}$management -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$management -max 250 [get_ports {scan_out[4]}]
set_output_delay {*}$management -min 0 [get_ports {scan_out[4]}]

# APB crossing
# Requests and write data cross from pclk into clk by a four-phase handshake through two-flop synchronizers. The data
# is held while the request is up and is read no earlier than two core edges after the request, so two core cycles bound it.
set_max_delay -ignore_clock_latency 1818 -from [get_clocks pclk] -to [get_clocks clk]
# The same handshake makes hold between the APB and core domains meaningless.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Acknowledge and read data cross back from clk into pclk the same way, held while the acknowledge is up.
set_max_delay -ignore_clock_latency 1818 -from [get_clocks clk] -to [get_clocks pclk]
# The same handshake makes hold between the core and APB domains meaningless.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
