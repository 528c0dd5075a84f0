# Hand-off SDC case: port that the lane lacks
# fails: warnings or errors while reading
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {in_data_spare}]
