run,level,stage reached,setup WNS (ps),setup TNS (ps),hold,overflow,DRC,core area (um2),cells,record
lane-1,rsp_lane,placed and legalized,+30.6,0,not run,not run,not run,27670,"56,306 netlist, 60,494 placed",runs/lane_first_placement.rst
lane-2,rsp_lane,placed and legalized,+31.6,0,not run,not run,not run,24883,"48,247 netlist",runs/lane_first_placement.rst
lane-3,rsp_lane,placed and legalized,+29.5,0,not run,not run,not run,25195,"47,851 netlist",runs/lane_first_placement.rst
lane-early-1,rsp_lane,early sign-off on placed DEF,,,,,,,,"FAIL sdc: no [[timing.port]] for the lane, runs/lane_early_signoff.rst"
lane-early-2,rsp_lane,early sign-off on placed DEF,,,,,,,,"PARTIAL, lock placement exceptions constrained sdc pass, runs/lane_early_signoff.rst"
top-1,rsp_top,placed and legalized,-545.2,-15528,not run,not run,not run,,"105,854 netlist",runs/top_first_placement.rst
top-2,rsp_top,placed and legalized,-204.7,-1331,not run,not run,not run,,"107,268 netlist",runs/top_first_placement.rst
top-3,rsp_top,placed and legalized,+67.5,0,not run,not run,not run,,"89,366 netlist",runs/top_first_placement.rst
top-early-1,rsp_top,early sign-off on synthesized netlist,,,,,,,,"FAIL sdc: no shift budgets, drivers or loads, runs/top_early_signoff.rst"
top-early-2,rsp_top,early sign-off on synthesized netlist,,,,,,,,"PARTIAL, lock exceptions constrained sdc pass, runs/top_early_signoff.rst"
ci-1,rsp_lane and rsp_top,CI flow: lane placed and checked; equivalence; early sign-off of both levels,+28.4,0,not run,not run,not run,,"lane 49,282, top 82,265 synthesized",runs/ci_flow.rst
lane-4,rsp_lane,placed and legalized,+54.9,0,not run,not run,not run,27338,"56,491 netlist (13,576 registers)",runs/bench_first_runs.rst
top-4,rsp_top,placed and legalized,+25.8,0,not run,not run,not run,182201,"82,184 netlist (25,498 registers)",runs/bench_first_runs.rst
lane-5,rsp_lane,placed and legalized,+35.2,0,not run,not run,not run,25937,"50,453 netlist (12,961 registers), WINDOW_DEPTH 4",runs/window_depth_four.rst
top-5,rsp_top,placed and legalized,-14.0,-52.4,not run,not run,not run,174771,"75,204 netlist (20,863 registers), 4 write data credits",runs/window_depth_four.rst
