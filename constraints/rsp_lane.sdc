# Lane partition constraints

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
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM views
# The SRAM Liberty has a typical view only, so its cells carry twice the standard derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_64x64}]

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

# clock, reset and test ports
set reset_port [get_ports rst_n]
set test_ports [get_ports {scan_en test_mode}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# drivers and loads
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# inbound beats from the crossbar multiplexer
set_input_delay {*}$outside -max 500 [get_ports in_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports in_* -filter "direction == input"]
set_output_delay {*}$outside -max 659 [get_ports in_credit]
set_output_delay {*}$outside -min 0 [get_ports in_credit]

# refill requests and entries
set_output_delay {*}$outside -max 659 [get_ports refill_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports refill_* -filter "direction == output"]
set_input_delay {*}$outside -max 500 [get_ports {refill_ack entry_*}]
set_input_delay {*}$outside -min 0 [get_ports {refill_ack entry_*}]

# write requests
set_output_delay {*}$outside -max 659 [get_ports {aw_* w_*} -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports {aw_* w_*} -filter "direction == output"]
set_input_delay {*}$outside -max 500 [get_ports {aw_credit w_credit w_left}]
set_input_delay {*}$outside -min 0 [get_ports {aw_credit w_credit w_left}]

# slot status
set_output_delay {*}$outside -max 659 [get_ports {done_* lane_idle error_*}]
set_output_delay {*}$outside -min 0 [get_ports {done_* lane_idle error_*}]

# reset from the lane's reset register in the top
set_input_delay {*}$outside -max 250 $reset_port
set_input_delay {*}$outside -min 0 $reset_port

# scan and test controls
set_input_delay {*}$outside -max 500 $test_ports
set_input_delay {*}$outside -min 0 $test_ports
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 659 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
