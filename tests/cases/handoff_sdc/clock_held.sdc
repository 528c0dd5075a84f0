# Hand-off SDC case: core clock held constant
# fails: endpoints unconstrained by the hand-off SDC
set_case_analysis 0 [get_ports {clk}]
