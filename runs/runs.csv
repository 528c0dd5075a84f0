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
lane-6,rsp_lane,"tree, routed, ECO, GDS and views",+28.3,0,"+8.4 (FF), +29.6 (SS)","0 over the tracks (3 gcell edges over the held-back capacity)","0 router markers, 0 antenna",25938,"59,700 with taps (50,381 synthesized)",runs/lane_routed.rst
lane-signoff-1,rsp_lane,"full sign-off of lane-6: 24 pass; fail structure, ir, coverage, record",+37.7,,+9.5,,"drc pass (56 of 280 windows), lvs pass",25938,,runs/lane_signoff.rst
top-6,rsp_top,"tree and global route, stopped on congestion",-259.2,,"+2.2 (FF, after the tree)","10,511 gcells over capacity",not run,174771,"75,204 synthesized",runs/top_routing.rst
top-7,rsp_top,"global route; detailed route stopped (lane pins off the tracks)",-29.0,-104.1,+12.0 (FF),"0 over the tracks (281 gcell edges over the held-back capacity)",not run,214764,"75,204 synthesized",runs/top_routing.rst
top-8,rsp_top,"tree, routed, ECO, GDS",-95.4,-8402.6,+7.1 (FF),"0 over the tracks (469 gcell edges over the held-back capacity)","2 router markers, 0 antenna",214764,"133,619 with lanes and taps (75,049 synthesized)",runs/top_routing.rst
top-9,rsp_top,"tree with trunks buffered every 50 um, routed, ECO, final",+1.0,0,+6.1 (FF),"0 over the tracks (417 gcell edges over the held-back capacity)","2 router markers, 0 antenna",214764,"126,042 with lanes and taps",runs/top_routing.rst
lane-7,rsp_lane,"lane-6 with M5 straps over the SRAMs 1.08 um apart and tree trunks buffered every 50 um: routed, ECO, GDS, views",+32.5,0,"+10.0 (FF), +24.8 (SS)",0 over the tracks,"0 router markers, 0 antenna",25938,"60,811 with taps (50,376 synthesized)",runs/lane_routed.rst
top-10,rsp_top,"lane-7's views, clock and reset pins on tracks: routed, ECO, GDS",+2.4,0,+10.2 (FF),0 over the tracks,"0 router markers, 0 antenna",214764,"132,122 with lanes and taps",runs/top_routing.rst
top-11,rsp_top,"root gates held at the clock pin: routed, ECO, GDS",-193.4,-4013.6,+9.1 (FF),0 over the tracks (427 gcell edges over the held-back capacity),"0 router markers, 0 antenna",214764,"133,847 with lanes and taps",runs/top_routing.rst
top-12,rsp_top,"enable flops beside their moved gates: routed, ECO, final (own folder)",+0.3,0,+8.5 (FF),0 over the tracks,"0 router markers, 0 antenna",214764,"131,853 with lanes and taps",runs/top_routing.rst
flat-1,rsp_top with four rsp_lane,"flat timing of the final netlists of 13:09 (top-11 layout) and lane-7, both modes, SS and FF",-193.4,-2915.2,"+2.7 (FF), +8.6 (SS)",,,,"358,708 cells in all",runs/flat_timing_first.rst
flat-2,rsp_top with four rsp_lane,"flat timing of the final netlists of 13:53 (top-12) and lane-7, both modes, SS and FF",+0.3,0,"+8.5 (FF), +17.5 (SS)",,,,,runs/flat_timing_first.rst
lane-signoff-2,rsp_lane,"full sign-off of lane-7: 25 pass; fail structure (test_mode unread), ir (VSS 0.44%)",+46.0,,+11.0,,"drc pass (56 of 280 windows), lvs pass",25938,"50,376 synthesized",runs/lane_signoff.rst
top-signoff-1,rsp_top,"sign-off of top-12 but drc: fail size, structure, mutants, crossings, ir (VDD 5.93%, VSS 6.40%); setup -12.9 ps in the timing reports",-12.9,-12.9,+7.1 (FF),,lvs pass,214764,"74,921 own cells",runs/top_signoff.rst
top-signoff-drc,rsp_top,"drc of top-12: pass on 437 of 2184 windows (253,093 markers in 15 stock rules not judged)",,,,,0 judged markers,214764,,runs/top_signoff.rst
ci-2,rsp_lane and rsp_top,"make ci-function and make ci-flow in folders of their own at the freeze (bench 8563a66): lock, design, bench, coverage and mutants of both levels, lane placement with its checks, equivalence, early sign-off of both levels",,,,,,,,"all pass; top function checks 2,004 s"
lane-8a,rsp_lane,"lane-7's placement with M5 straps every 2.7 um and SRAM straps every 0.54 um: routed, ECO, GDS (own folder)",+26.3,0,"+8.3 (FF), +21.1 (SS)",,"0 router markers, 0 antenna",25938,,runs/grid_sizing.rst
lane-8b,rsp_lane,"lane-8a with M6 straps every 2.7 um too (49 pins a net): routed, ECO, GDS, views; taken",+17.4,0,"+7.0 (FF), +19.9 (SS)",,"0 router markers, 0 antenna",25938,"60,346 with taps (50,376 synthesized)",runs/grid_sizing.rst
top-13,rsp_top,"lane-8b's views, M8 and M9 straps of 2 um eight pairs a bump pitch, M7 every 2.16 um over the lanes, ECO setup margin 15 ps: routed, ECO, GDS",+1.7,0,+11.6 (FF),"1,060 congested gcells at global route","0 router markers, 0 antenna",214764,"130,408 with lanes and taps",runs/grid_sizing.rst
ir-grid-1,rsp_top,"grid sizing run of top-13 (make ir-top): bumps as feed points, cells at the timer's default activity, lanes at 51.5 mW",,,,,,,,"VDD 0.97%, VSS 0.93%, runs/grid_sizing.rst"
lane-signoff-3,rsp_lane,"whole sign-off of lane-8b with --record: SIGNOFF PASS, 27 checks",+49.6,,+7.5,,"drc pass, lvs pass",25938,"50,376 synthesized",runs/lane_signoff.rst
flat-3,rsp_top with four rsp_lane,"flat timing of the final netlists of top-13 and lane-8b, both modes, SS and FF",+15.1,0,"-2.0 (FF), +18.8 (SS)",,,,,runs/own_scripts_second.rst
top-ir-2,rsp_top,"sign-off ir check alone on top-13 with the bump feed points",,,,,,214764,,"VDD 1.02%, VSS 1.01%: pass, runs/top_signoff.rst"
top-signoff-2,rsp_top,"whole sign-off of top-13 with --record: size open (74,921 cells); 20 checks pass so far, drc included; grid, routing, macros, clocks, sdc, constrained, exceptions, levels, record and ir not yet reported",+13.6,,"+3.0 (FF), +30.3 (SS)",,"drc pass (437 of 2184 windows), lvs pass",214764,"74,921 own cells",runs/top_signoff.rst
ci-3,rsp_lane and rsp_top,"make ci-flow and make ci-function in a fresh clone before landing (commits eec2e1f and 7cec224)",,,,,,,,"all pass"
top-14,rsp_top,"top-13 with the ECO's own hold margin of 12 ps on the input ports (flow/eco_top.tcl): ECO, GDS; the lane's ECO reran to the same database",+0.4,0,+10.1 (FF),,"0 router markers, 0 antenna",214764,"131,040 with lanes and taps",runs/own_scripts_third.rst
top-slack-1,rsp_top,"sign-off slack check alone on top-14, functional mode only (stopped in shift mode)",+12.1,,"+9.9 (FF), +27.7 (SS)",,,214764,,runs/own_scripts_third.rst
flat-4,rsp_top with four rsp_lane,"flat timing of the final netlists of top-14 and lane-8b, both modes, SS and FF",+17.6,0,"+3.8 (FF), +25.2 (SS)",,,,,runs/own_scripts_third.rst
top-signoff-3,rsp_top,"whole sign-off of top-13 again with --record, eight cores: killed for want of memory 70 minutes in, beside top-signoff-4; no verdict",,,,,,214764,,runs/top_signoff.rst
top-signoff-4,rsp_top,"whole sign-off of top-14 with --record, seven cores: size open (74,921 cells); 18 checks pass, drc included; grid, routing, macros, clocks, sdc, constrained, exceptions, levels, ir and record not reported five hours in",+12.1,,"+9.9 (FF), +27.7 (SS)",,"drc pass (437 of 2184 windows), lvs pass",214764,"74,921 own cells",runs/top_signoff.rst
top-15,rsp_top,"top-14 with the top's empty rows filled with the kit's decoupling cells before the fillers (flow/eco_top.tcl): ECO, final files, GDS; fill cells 2,628,907 -> 616,075, final database 875 -> 405 MB",+0.4,0,+10.1 (FF),,"0 router markers, 0 antenna",214764,"131,040 with lanes and taps",runs/own_scripts_fourth.rst
flat-5,rsp_top with four rsp_lane,"flat timing of the final netlists of top-15 and lane-8b, both modes, SS and FF",+17.5,0,"+3.7 (FF), +25.2 (SS)",,,,,runs/own_scripts_fourth.rst
top-signoff-5,rsp_top,"whole sign-off of top-15 with --record, 13 cores, 2 h 28 min: SIGNOFF OPEN, 28 checks pass, size open (74,921 cells)",+12.1,,"+9.9 (FF), +27.7 (SS)",,"drc pass (437 of 2184 windows), lvs pass",214764,"74,921 own cells",runs/top_signoff.rst
ci-4,rsp_lane and rsp_top,"make ci in a fresh clone of commit 34dadb8 (content stamps for the GDS, views and floorplan check), beside top-signoff-5",,,,,,,,"2 passed, 0 failed, 30 min"
ci-5,rsp_lane and rsp_top,"make ci in a fresh clone of commit 4bda0fd before landing (the landed tree but for the pictures and their drawing rules)",,,,,,,,"2 passed, 0 failed, 29 min"
units-1,rsp_lane and rsp_top,"synthesis of the RTL of commit 71461f2 with every unit kept in place (make units-lane units-top), for the plan's cells by unit",,,,,,,"51,929 lane and 76,015 top, 1,548 and 966 more than the flat netlists of lane-8b and top-15; registers equal unit by unit",doc/plan.rst
lane-size-1,rsp_lane,"sign-off size check alone against the corrected plan of 50,000 cells, on the lane's synthesized netlist (rebuilt equal byte for byte to that of lane-8b)",,,,,,,"50,323 without buffers and ties, at most 75,000: pass",doc/plan.rst
top-size-1,rsp_top,"sign-off size check alone against the corrected plan of 75,000 cells, on the top's synthesized netlist (rebuilt equal byte for byte to that of top-15)",,,,,,,"74,921 without buffers and ties, at most 112,500: pass",doc/plan.rst
ht-1,rsp_top,"trial from the placement of top-15: tree buffers every 150 um in place of 50; clock tree",,,"14,691 hold buffers after the tree",,,,,runs/top_hold_buffers.rst
ht-2,rsp_top,"trial: the lanes' clock pins off the tree; clock tree",,,"13,410 hold buffers, registers at 349 to 362 ps",,,,,runs/top_hold_buffers.rst
ht-3,rsp_top,"trial: scan chains stitched branch by branch, tree buffers every 150 um, hold margin 2 ps; global route",-75.4,-20000.5,"+2.1 (FF), 13,491 hold buffers",,,,,runs/top_hold_buffers.rst
ht-4,rsp_top,"trial: ht-3 with the root gates' enable flops on the register tree; global route",-47.0,-2365.0,"+2.5 (FF), 13,439 hold buffers",,,,,runs/top_hold_buffers.rst
ht-5,rsp_top,"trial: branch stitch, tree buffers every 50 um, hold margin 2 ps; global route",-43.6,-374.4,"+3.1 (FF), 9,151 hold buffers",,,,,runs/top_hold_buffers.rst
ht-6,rsp_top,"trial: ht-5 with the root gates' enable flops on the register tree; global route",+12.3,0,"+3.3 (FF), 10,318 hold buffers",,,,,runs/top_hold_buffers.rst
top-16,rsp_top,"branch-ordered scan stitch, root gates' enable flops on the register tree, hold margin 2 ps (commit 7374a84): routed, ECO, final files, GDS",+14.0,0,"+4.1 (FF), 11,167 hold buffers",,"0 router markers, 0 antenna",214764,"118,769 with lanes and taps; 109,966 own",runs/top_hold_buffers.rst
handoff-1,rsp_lane and rsp_top,"make handoff on the final files of lane-8b and top-15: 24 files, 1,043.9 MB, with MANIFEST.tsv; the eight hand-off SDC files read back in OpenSTA",,,,,,,,runs/handoff_first.rst
top-16-check,rsp_top,"sign-off --only slack,electrical,clocks on top-16",,,,,,,"slack pass; electrical fail: axw0_wready meets logic with no buffer",runs/top_hold_buffers.rst
top-17,rsp_top,"top-16 with a buffer put back at every bare signal port ahead of the ECO's repair (commit aa840c7): ECO, final files, GDS",+14.0,0,"+4.1 (FF), 11,180 hold buffers",,"0 router markers, 0 antenna",214764,"118,783 with lanes and taps; 109,980 own",runs/top_hold_buffers.rst
ci-6,rsp_lane and rsp_top,".ci/run in a fresh clone of commit 2af39dc (nine CI parts side by side on pinned cores, runs/ci_flow.rst), on 7 cores (8-14) beside other runs",,,,,,,,"9 passed, 0 failed, 26 min"
ci-7,rsp_lane and rsp_top,"make ci (.ci/run) in a fresh clone of commit ebe439d on cores 8 to 14, beside the top sign-off of release-1",,,,,,,,"9 passed, 0 failed, 22 min 25 s"
ci-8,rsp_lane and rsp_top,"make ci (.ci/run) in a fresh clone of commit a83924c on cores 2 to 14, beside the top sign-off of release-2",,,,,,,,"9 passed, 0 failed, 15 min 50 s"
release-2,rsp_lane and rsp_top,"make signoff SIGNOFF_RECORD=--record in a clean clone of commit 95347cd (release 1.0), empty HOME: both levels rebuilt byte for byte (lane-8b, top-17), both whole sign-off runs SIGNOFF PASS, every own script passes; exit 0 after 184 minutes",,,,,,,,runs/release_1_0.rst
lane-signoff-4,rsp_lane,"whole sign-off of lane-8b inside release-2, cores 0-5, 34 min: SIGNOFF PASS, 27 checks",+49.6,,"+7.5 (FF), +22.5 (SS)",,"drc pass (56 of 280 windows), lvs pass",25938,"50,323 without buffers and ties (50,376 synthesized)",runs/release_1_0.rst
top-signoff-6,rsp_top,"whole sign-off of top-17 inside release-2, 15 cores, 2 h 6 min: SIGNOFF PASS, 28 checks",+22.5,,"+1.5 (FF), +10.6 (TT), +19.8 (SS)",,"drc pass (437 of 2184 windows), lvs pass",96097,"74,921 without buffers and ties (75,042 synthesized); 109,980 own cells placed",runs/release_1_0.rst
handoff-release-2,rsp_lane and rsp_top,"make handoff HANDOFF_RUN=release-2 in the clean clone of 95347cd: 24 files, 1,050.9 MB, dirty no; eight hand-off SDC files read back and passing",,,,,,,,runs/release_1_0.rst
ci-9,rsp_lane and rsp_top,"make ci (.ci/run) in a fresh clone of commit 4ec0f50 on cores 0 to 14, machine otherwise idle",,,,,,,,"9 passed, 0 failed, 14 min 56 s"
top-18,rsp_top,"trunk to four taps, lanes' gates on their own buffers, the top's loads on four quarter taps: routed to GDS, port registers 545.5 ps mean at SS",+16.0,0,"+6.2 (FF, flow); 14,182 hold buffers",0,0 router markers,96097,"119,945 flow's count",runs/top_clock_trunk.rst
top-19,rsp_top,"one head for the top's tree on the trunk's root net, the tree builder from the pin through the held trunk: routed, port registers 516.7 ps",+15.6,0,"+7.8 (FF, flow); 12,370 hold buffers",0,0 router markers,96097,"119,048 flow's count",runs/top_clock_trunk.rst
top-20,rsp_top,"top-19 with the tree's root buffer joined to the trunk in place of the head: routed, port registers 479.7 ps",+15.7,0,"+6.5 (FF, flow); 12,017 hold buffers",0,0 router markers,96097,"122,511 flow's count",runs/top_clock_trunk.rst
top-21,rsp_top,"top-20 with hold repaired first on the global routes and no ECO input margin: routed, port registers 475.1 ps; taken for release 1.1",+17.5,0,"+7.2 (FF, flow); 7,364 hold buffers",0,0 router markers,96097,"115,832 flow's count",runs/top_clock_trunk.rst
top-22,rsp_top,"top-21 with HB1xp67 barred from the top's repairs: routed; not taken",+16.6,0,"+7.2 (FF, flow); 11,940 hold buffers",0,0 router markers,96097,"120,416 flow's count",runs/top_clock_trunk.rst
top-23,rsp_top,"top-21 with one buffer for the ingress streams' and crossbar's gates: routed, port registers 502.3 ps; not taken",+17.0,0,"+8.2 (FF, flow); 12,580 hold buffers",0,0 router markers,96097,"118,442 flow's count",runs/top_clock_trunk.rst
lt-1,rsp_lane,"lane tree buffers 100 um apart, routed to views: insertion 233 ps (SS) and 113 ps (FF); not taken",+24.1,0,"+4.4 (FF, flow)",,0 router markers,25938,"59,171 flow's count",runs/top_clock_trunk.rst
lane-signoff-5,rsp_lane,"whole sign-off of lane-8b inside release-3 (clean clone of 1f81d4f), cores 0-5: SIGNOFF PASS, 27 checks",+49.6,,"+7.5 (FF), +22.5 (SS)",,"drc pass, lvs pass",25938,"50,323 without buffers and ties (50,376 synthesized)",runs/top_clock_trunk.rst
top-signoff-7,rsp_top,"whole sign-off of top-21 inside release-3: slack FAIL (hold -5.1 ps at FF, scan_in[6] into u_lane0); stopped at 23:08 UTC with 19 checks passed and routing, drc, clocks, sdc, constrained, exceptions, levels and goals unreported",+15.3,,"-5.1 (FF)",,"lvs pass, drc not reported",96097,"115,832 flow's count",runs/top_clock_trunk.rst
handoff-release-3,rsp_lane and rsp_top,"make handoff HANDOFF_RUN=release-3 HANDOFF_RELEASE=1.1 in the clean clone of 1f81d4f: 24 files, 1,047.6 MB, dirty no; every view and hand-off SDC check passing (top-21, not released)",,,,,,,,runs/top_clock_trunk.rst
ci-10,rsp_lane and rsp_top,"make ci (.ci/run) in a fresh clone of commit 1f81d4f on cores 0 to 14, beside release-3",,,,,,,,"9 passed, 0 failed, 12 min 42 s"
top-24,rsp_top,"top-21 with the ECO's input hold margin of 12 ps back and a setup margin of 25 ps: routed; not taken",+27.3,0,"+7.2 (FF, flow); 9,086 hold buffers",0,0 router markers,96097,"117,554 flow's count",runs/top_clock_trunk.rst
top-signoff-8,rsp_top,"whole sign-off of top-24 in the work tree, stopped at 23:38 UTC after its slack check failed: hold -6.6 ps at FF on scan_in[6] into u_lane0",,,"-6.6 (FF)",,,96097,,runs/top_clock_trunk.rst
top-25,rsp_top,"top-21 with a setup margin of 25 ps in the ECO: routed to GDS; the layout taken",+26.2,0,"+7.2 (FF, flow); 7,368 hold buffers",0,0 router markers,96097,"115,836 flow's count",runs/top_clock_trunk.rst
ci-11,rsp_lane and rsp_top,"make ci (.ci/run) in a fresh clone of commit 3e905a1 on cores 0 to 14, beside the top's sign-off of top-25",,,,,,,,"9 passed, 0 failed, 16 min 44 s"
top-signoff-9,rsp_top,"whole sign-off of top-25 in the work tree (commit 9571059), 12 threads, 52 min: SIGNOFF OPEN, 28 passed, slack open on the two pending hold items (tool: the trunk's extraction); latency 443 ps at SS",+25.3,,"-6.6 (FF, pending), +6.9 (FF) beside them",,"drc pass, lvs pass",96097,"74,921 without buffers and ties; 107,033 own cells placed",runs/top_clock_trunk.rst
lane-9,rsp_lane,"RTL repairs 1 to 6 and 8 (trial, work tree): routed to GDS and views; not taken",+30.6,0,"+10.7 (FF, flow)",,0 router markers,25938,"59,927 with taps",runs/rtl_repairs.rst
top-26,rsp_top,"RTL repairs 1 to 6 and 8 on lane-9's views (trial): routed; setup -284.4 ps at SS from rst_n through the valids' gates to the AXI valid ports under the pin's general bound; not taken",-284.4,-1394.2,"+5.8 (FF, flow); 12,843 hold buffers",,0 router markers,96097,,runs/rtl_repairs.rst
top-27,rsp_top,"top-26 with the rst_n-to-valids bound of one period and the port's budget: routed; not taken",+28.8,0,"+7.4 (FF, flow); 15,022 hold buffers",,0 router markers,96097,"121,890 flow's count",runs/rtl_repairs.rst
top-28,rsp_top,"top-27 with the ingress of 4e3c392 (probe of the hold buffers): routed; not taken",+27.0,0,"+7.0 (FF, flow); 14,112 hold buffers",,0 router markers,96097,,runs/rtl_repairs.rst
lane-10,rsp_lane,"all eight RTL repairs: routed to GDS and views; not taken (the bench's latency run read 21 cycles)",+16.0,0,"+12.1 (FF, flow)",,0 router markers,25938,"60,095 with taps",runs/rtl_repairs.rst
top-29,rsp_top,"all eight RTL repairs on lane-10's views: routed to GDS; not taken",+28.3,0,"+3.2 (FF, flow); 11,921 hold buffers",,0 router markers,96097,"121,852 flow's count",runs/rtl_repairs.rst
lane-11,rsp_lane,"all eight RTL repairs and the lane's slot phase at rest while idle (commit b236911): routed to GDS and views; not taken: the floorplan sized the core from the grown netlist (198.1 x 132.0 um against the frozen 197.3 x 131.5 um), and the lane sign-off (lane-signoff-6) failed its die-area goal",+22.5,0,"+11.5 (FF, flow), +27.6 (SS)",,"0 router markers, 0 antenna",25938,"60,381 with taps",runs/rtl_repairs.rst
top-30,rsp_top,"all eight RTL repairs on lane-11's views: routed to GDS; not taken (lane-11's outline)",+26.6,0,"+7.3 (FF, flow); 13,551 hold buffers",,"0 router markers, 0 antenna",96097,"120,131 flow's count",runs/rtl_repairs.rst
bench-rtl-repairs,rsp_top (RTL),"scripts/run_bench.sh both on the repaired RTL (commit 08bb95f): all twelve runs pass in Verilator (25.0 s together) and in the four-state simulator; latency 20 cycles, two-beat rate 100%",,,,,,,,runs/rtl_repairs.rst
lane-signoff-6,rsp_lane,"whole sign-off of lane-11 in the work tree, 8 threads: SIGNOFF FAIL, 27 passed, goals failed (die area 26,869 um2 against at most 26,700)",+35.7,,+7.3 (FF),,"drc pass, lvs pass",26151,"51,126 synthesized",runs/rtl_repairs.rst
lane-12,rsp_lane,"lane-11 with the core pinned to the outline fixed at RTL freeze, 197.26 x 131.49 um (LANE_CORE): routed to GDS and views; taken",+28.5,0,"+12.1 (FF, flow), +29.6 (SS)",,"0 router markers, 0 antenna",25938,"60,678 with taps",runs/rtl_repairs.rst
top-31,rsp_top,"all eight RTL repairs on lane-12's views: routed to GDS; taken",+32.7,0,"+7.3 (FF, flow); 12,498 hold buffers",,"0 router markers, 0 antenna",96097,"123,129 flow's count",runs/rtl_repairs.rst
flat-6,rsp_top with four rsp_lane,"flat timing of the final netlists of top-31 and lane-12, both modes, SS and FF: FAIL on hold at input ports into the ingress streams",+13.8,0,"-24.8 (SS), -15.8 (FF)",,,,,runs/rtl_repairs.rst
lane-signoff-7,rsp_lane,"whole sign-off of lane-12 in the work tree (commit 6f1819e), 8 threads, 36 min, --record: SIGNOFF PASS, 28 checks; mutants 28 of 30 and 16 of 20, one new survivor (table_room_retired stuck at 1)",+48.9,,"+11.3 (FF), +28.9 (SS)",,"drc pass, lvs pass",25938,"51,126 synthesized",runs/rtl_repairs.rst
scripts-31,rsp_lane and rsp_top,"own scripts on the final netlists of lane-12 and top-31: measure pass (lane 199.4 x 133.7 um, top 832.0 x 258.1 um), slvt pass (8.2%), scan-sim-lane and scan-sim-top pass (4 and 21 chains), reset-sim-netlist pass (5 tests), power pass (full 261.2 mW, clock 41.96 full and 0.85 idle, idle 0.8%, one lane 28.3%, 12,720 hold buffers 0.96 mW), flat-timing FAIL (flat-6); reset-sim on the RTL of b236911 pass",,,,,,,,runs/rtl_repairs.rst
top-signoff-10,rsp_top,"whole sign-off of top-31 in the work tree (commit 6f1819e), 12 threads, from 02:30 UTC: 20 checks passed and none failed by 03:25 UTC, drc, lvs, routing, clocks, sdc, constrained, exceptions and goals not yet reported when the records were committed; not signed off",+8.0,,"+2.4 (FF), +21.1 (SS)",,not reported,96097,,runs/rtl_repairs.rst
top-32,rsp_top,"top-31's trunk stage with the trunk priced under a session rule at 0.08 um at the tree and global-route estimates from the extraction rules: lanes' registers 446.1 ps and the top's 524.3 ps at SS at the tree, 12,968 hold buffers on the global routes; stopped in detailed route, not taken",,,,,,96097,,runs/top_clock_balance.rst
top-33,rsp_top,"top-32 with three clock buffers behind each lane's root gate (commit 2ab4787): lanes 524.1 ps and top 524.3 ps at the tree; routed to GDS; sign-off --only slack,electrical: electrical pass, slack FAIL on hold at FF, four scan inputs into lanes 0 and 2 (-17.9 ps), setup +25.5 ps; not taken",+26.1,0,"+8.9 (FF, flow); 11,865 hold buffers on the global routes",,"0 router markers, 0 antenna",96097,,runs/top_clock_balance.rst
top-34,rsp_top,"top-33 with the ECO timing all seven trunk nets as sign-off reads them (2.5 late, 2.26 early): routed to GDS; not taken (setup +2.7 ps by the router's extraction on the crossbar into lane 0)",+2.7,0,"+8.9 (FF, flow)",,"0 router markers, 0 antenna",96097,,runs/top_clock_balance.rst
top-35,rsp_top,"top-33 with the ECO timing the six branch nets of the trunk 3.0 late (commit 37cb3a1): routed to GDS; taken",+30.9,0,"+8.9 (FF, flow), +25.7 (SS); 12,178 hold buffers",,"0 router markers, 0 antenna",96097,"117,480 flow's count",runs/top_clock_balance.rst
flat-7,rsp_top with four rsp_lane,"flat timing of the final netlists of top-35 and lane-12, both modes, SS and FF: pass",+30.4,0,"+8.9 (FF), +25.7 (SS)",,,,,runs/top_clock_balance.rst
scripts-32,rsp_lane and rsp_top,"own scripts on the final netlists of lane-12 and top-35: flat-timing pass (flat-7), measure pass (lane 199.4 x 133.7 um, top 832.0 x 258.1 um), slvt pass (6.0%, top 6.2%), scan-sim-lane and scan-sim-top pass (4 and 21 chains), reset-sim and reset-sim-netlist pass (5 tests each), power pass (full 260.2 mW, clock 42.02 full and 0.86 idle, idle 0.8%, one lane 28.3% of cells, 12,414 hold cells 0.97 mW)",,,,,,,,runs/top_clock_balance.rst
handoff-35,rsp_lane and rsp_top,"make handoff in the work tree on lane-12 and top-35 (commit afd15ab with uncommitted records): 24 files, 1,040.2 MB, the views check and the hand-off SDC read-backs passing; the manifest flags the tree as holding changes",,,,,,,,runs/top_clock_balance.rst
top-signoff-11,rsp_top,"whole sign-off of top-35 in the work tree (commit 37cb3a1), 10 threads, 1 h 52 min, --record: SIGNOFF PASS, 29 checks; port registers 500.8 ps at SS; mutants 26 of 30 and 17 of 20 with the bench before afd15ab",+31.6,,"+7.9 (FF), +25.3 (SS)",,"drc pass, lvs pass",96097,"75,402 synthesized",runs/top_clock_balance.rst
lane-function-1,rsp_lane,"signoff --only lock,design,bench,coverage,mutants,gatesim on lane-12 with the bench of afd15ab: all pass; coverage 100% and 99.7%; mutants 28 of 30 and 16 of 20",,,,,,,,runs/top_clock_balance.rst
top-function-1,rsp_top,"signoff --only lock,design,bench,coverage,mutants,gatesim on top-35 with the bench of afd15ab: all pass; coverage 99.8% and 99.6%; mutants 27 of 30 and 18 of 20, survivors 21 and 98 caught; bench runs 44 s beside other runs",,,,,,,,runs/top_clock_balance.rst
port-slack-35,rsp_lane and rsp_top,"make port-slack on lane-12 and top-35, func mode, constraints and hand-off SDC: every class constrained; top input setup +31.4 / +66.8 ps at SS, input hold +17.7 / +38.2 ps at FF",,,,,,,,doc/integration.rst
ci-12,rsp_lane and rsp_top,"make ci (.ci/run) in a fresh clone of commit 71b1244 on cores 0 to 14, beside make port-slack for a minute; the bench's runs took 40 s (lane) and 49 s (top) in the function parts, which the bench check notes and passes",,,,,,,,"9 passed, 0 failed, 23 min 12 s"
