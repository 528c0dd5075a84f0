# breaks: the scan input of the first scan flop in the lane netlist, tied to 0, which cuts its chain
# must fail: the chain trace of the lane's scan shift simulation (make scan-sim-bad)
# expect: chain broken
# netlist: lane
s/(SDFH\w+\s+\S+\s+\((?:(?!\);).)*?\.SI\()[^)]*\)/${1}1'b0)/s
