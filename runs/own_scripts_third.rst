Input hold margin at the top and the own scripts again
======================================================

Flat timing of the top of run top-13 with its four lanes missed hold by 2.0 ps at the fast corner, on
``axr_rdata[154]`` to its capture register (``runs/own_scripts_second.rst``). The port budgets count from
the mean clock arrival at the registers; flat, that mean takes in the lanes' registers, whose clocks arrive
later than most of the top's, so an input's hold check reads up to 8.4 ps worse than in the top's own run.
The top's ECO had a 5 ps hold margin, the same for every path.

Change
------

The top's ECO now reads ``flow/eco_top.tcl`` after its constraints (``flow/eco.tcl`` sources
``flow/eco_LEVEL.tcl`` where one exists). It takes the earliest arrival of every core and APB input 12 ps
before the budget (``set_input_delay -min -12`` against the same reference pin), for the ECO alone, so
that hold repair leaves that margin on each input path. The constraints that sign-off reads are unchanged,
and so is every stage before the ECO.

The lane's ECO stage reran, since ``flow/eco.tcl`` is among its inputs, and wrote a database with the same
sha256 as before, as did its views and GDS: the flow repeats exactly with four threads pinned.

Run top-14 is the top of run top-13 with this ECO (four threads on four cores):

============================ ================================ ================================
Figure                       top-13                           top-14
============================ ================================ ================================
hold buffers the ECO added   1,227                            1,854
cells, with lanes and taps   130,408                          131,040
flow, after the ECO, SS      setup +1.7 ps                    setup +0.4 ps
flow, final, FF              hold +11.6 ps                    hold +10.1 ps
router markers, antennas     0, 0                             0, 0
============================ ================================ ================================

The flow's hold figure of top-14 is against the constraints as written; against the ECO's tightened inputs
it read +6.9 ps after the ECO.

Sign-off's slack check alone on top-14 (``signoff run --only slack``, run top-slack-1, not a sign-off)
read, in functional mode, setup +12.1 ps at the slow corner on ``axr_rdata[58]`` to
``u_refill.return_data[58]`` (top-13: +13.6 ps) and hold +9.9 ps at the fast corner between two
``u_refill.return_data`` registers on the scan path (top-13: +3.0 ps, on the AXI read inputs). The run
was stopped after functional mode; shift mode was not read.

Own scripts
-----------

Each script ran as ``make SCRIPT`` on three cores with two threads, the scan and reset netlists set to the
final ones (``SCAN_LANE_NETLIST=build/lane/final.v SCAN_TOP_NETLIST=build/top/final.v``), on these files:

=================================== ===================== ==============
File                                Written (UTC)         sha256 (first)
=================================== ===================== ==============
top ``final.v``                     2026-12-20 23:19      89784a84d347
lane ``final.v``                    2026-12-20 17:37      fd7943cbfbb8
top ``final.def``                   2026-12-20 23:19      70351cb45ebc
lane ``final.def``                  2026-12-20 17:37      fce2da5def66
top ``final_slow.spef`` (= fast)    2026-12-20 23:19      5c77f7706f40
lane ``final_slow.spef`` (= fast)   2026-12-20 17:37      c014401af661
top ``final.gds``                   2026-12-20 23:21      3b7a4c4803f7
=================================== ===================== ==============

===================== ======= ==============================================================================
Script                Verdict Result
===================== ======= ==============================================================================
``flat-timing``       pass    run flat-4: setup +17.6 ps flat (func SS, ``u_xbar`` to lane 0's inbound
                              register), +7.5 ps on the lane's views (``axr_rdata[67]``); hold +3.8 ps flat
                              at FF in both modes (``ing_data[812]`` to ``g_stream[3].u_ingress.stage1[44]``);
                              on the views the worst hold is +10.1 ps, on another path; 126 s
``scan-sim-lane``     pass    4 chains of 12,961 flops (3,241, 3,241, 3,241, 3,238), 16 s
``scan-sim-top``      pass    21 chains of 72,709 flops, the four lanes' included, 74 s
``reset-sim``         pass    5 tests on the RTL, no unknown control output, 23 SRAMs started at X
``reset-sim-netlist`` pass    5 tests on the final netlists, 15 to 27 s each
``slvt``              pass    lane 2.9%, top 8.0%, overall 4.6% of cells (limit 35%)
``measure``           pass    lane core 197.3 x 131.5 um at 53.6%, aspect 1.500, pins south; top die 832.0 x
                              258.1 um, channels 10.10, 9.95 and 9.95 um, pins south
``power``             pass    full load 257.7 mW (80.0 mW in SRAMs); one lane 77.5 mW, 30.1% (limit 45%);
                              idle standard cells 1.385 mW, 0.8% of full load's 177.7 mW (limit 15%), no
                              SRAM enable in the window; 3,008 s
===================== ======= ==============================================================================

Flat timing's worst paths across the lane boundary are unchanged from top-13 within 0.5 ps: setup +17.6 ps
into lane 0 and +48.5 ps out of lane 3, hold +27.8 ps in and +28.1 ps out, at the fast corner.

The worst flat hold path is now an ingress input, not an AXI read input. After the ECO the flow read every
hold path at +6.9 ps or more against inputs taken 12 ps early, so at +18.9 ps or more on this port against
the constraints as written; flat timing reads +3.8 ps, at least 15 ps lower.
The power figures are at the typical corner, without glitches, on typical-only SRAM views: estimates.

Timing views of the top
-----------------------

``make views-top`` now writes the top's Liberty views beside its LEF, one corner a session, each session
reading the lanes' view of its own corner and the constraints without driving cells. On top-14 (four
threads, 25 s a corner), the timer's own figures before writing each view were:

======== ============ ===========
Corner   Setup WNS    Hold WNS
======== ============ ===========
SS       +11.1 ps     +28.1 ps
TT       +139.7 ps    +17.9 ps
FF       +193.7 ps    +10.1 ps
======== ============ ===========

``axw0_awvalid``'s clock-to-output at the smallest load and slew reads 776 ps at SS, 569 ps at TT and 452 ps
at FF, so each view carries its own corner's delays. The views were first written by the same script
outside make, then by ``make views-top`` in a scratch copy of the build: both gave the same bytes, and the
lane's views written by the changed script were the same bytes as before. The timer warns that it leaves
path exceptions with ``-through`` or ``-to`` out of a view, so the views may be tighter than the top.
