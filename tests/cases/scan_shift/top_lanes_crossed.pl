# breaks: two of lane 0's scan inputs, swapped at the top, so that those chains end on each other's outputs
# must fail: the chain trace of the top's scan shift simulation (make scan-sim-bad)
# expect: not on scan_out
# netlist: top
s/(rsp_lane u_lane0 .*?\.scan_in\(\{)([^,]+),(\s*)([^,]+),/$1$4,$3$2,/s
