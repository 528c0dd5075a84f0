# Hand-off SDC case: reference pin kept
# fails: has a -reference_pin
# The budget counts from a register's clock pin inside the lane, which the abstract does not have.
set_input_delay 500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_writer.aw_credit_pin$_SDFF_PP0_/CLK}] [get_ports {aw_credit}]
