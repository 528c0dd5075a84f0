# Hand-off SDC case: delay without a clock
# fails: lack a clock or a leading value
set_input_delay 750.0000 -max [get_ports {aw_credit}]
