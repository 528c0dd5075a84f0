# breaks: the scan enable of the first scan flop in the lane netlist, tied to 0, so that it captures its data input in shift
# must fail: the scan shift simulation of the lane (make scan-sim-bad), on the chain through that flop
# expect: SCAN chain [0-9]+ FAIL
# netlist: lane
s/(SDFH\w+\s+\S+\s+\((?:(?!\);).)*?\.SE\()[^)]*\)/${1}1'b0)/s
