# Hand-off SDC case: budget from the sign-off procedure
# fails: sources a file
# The budget still counts from the procedure's reference register, as in the constraints themselves, and a
# session on this machine would read it without a warning.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 500 [get_ports {aw_credit}]
