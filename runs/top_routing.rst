Top: clock tree and routing
===========================

The top was taken from its placement through the clock tree and global route on the routed lane's views
(``runs/lane_routed.rst``). Three runs decided its floorplan and clock structure before it reached GDS.
Runs top-7 and top-8 were made in a build folder of their own, from the same Makefile and scripts.

Run top-6: SRAM behind a gate, and a crowded band
-------------------------------------------------

The first tree met hold (+2.2 ps at the fast corner) but missed setup by 178 ps. The directory SRAMs sit
behind leaf gates of their own. Taken off the tree, each gate had nothing left behind it, so the tree builder
balanced its clock pin as a late sink through a chain of eight small buffers, and the gate (``ICGx1``) then
drove the SRAM pin alone with a 465 ps edge. The SRAM was clocked about 400 ps after the registers that it
feeds::

   clkbuf_leaf_14_clk/Y (BUFx4_ASAP7_75t_L)                       49.1  693.0
   u_directory.g_bank[0].u_bank_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)  206.2  899.1
   u_directory.u_bank0.g_256x34.u_macro/clk (fakeram7_256x34)        26.3  925.5
   ...
   g_stream[3].u_ingress.busy_slot[5]$_DFF_P_/D                           1565.9
   slack (VIOLATED)                                                       -178.2

Global routing then left 10,511 gcells over their capacity and setup at -515 ps (-259 ps after repair), and
the run was stopped there. The congestion is horizontal, across the whole band, between x = 300 and 500 um:
5,397 gcells at the staging SRAM (x = 304 to 337 um) and 3,844 around the directory SRAMs and the crossbar
between them. The lanes block M1 to M6 over the north of the die and M7 runs north and south, so every
east-west wire of the top must pass through the 72 um band, and at those x the SRAMs take 42 to 47 um of it::

   violation type: Horizontal congestion
     comment: capacity:24 usage:39 congestion:15
     bbox = (450.3000, 54.7200) - (450.8700, 55.2900)

Fixes: an SRAM behind a gate of its own is taken off the tree with its gate, and after the tree the gate is
moved to the SRAM's pin, fed like a leaf buffer and given the strongest gate cell (``ICGx5``). The band was
raised from 72 to 120 um (die 832 x 258 um), because the top's own logic is about 4.7 times the plan's and
its horizontal wiring has only that band.

Run top-7: taller band
----------------------

================================== =================== ===================
Figure                             top-6               top-7
================================== =================== ===================
Band height                        72 um               120 um
Tree, setup WNS (SS)               -178.2 ps           +0.3 ps
Tree, hold WNS (FF)                +2.2 ps             +11.9 ps
Global route, congestion           10,511 gcells       281 gcell edges over the held-back
                                                       capacity, all with free tracks
Global route, repaired setup (SS)  -259.2 ps           -29.0 ps
Global route, repaired hold (FF)   not reached         +12.0 ps
================================== =================== ===================

Detailed routing then stopped at once (DRT-0073): 2,228 lane pins had no access point. Lanes 1 and 3 were
mirrored, and the lanes were placed exactly, off the top's tracks. The platform's M3 tracks start 0.009 um
into their 0.036 um pitch and M5 tracks 0.012 um into their 0.048 um pitch, so a mirrored lane can have its
M3 pins or its M5 pins on the top's tracks, never both. A try with the router's off-track option found no
access either. The lanes are now all unmirrored and snapped onto the tracks by the macro placer. The write
pins of lanes 1 and 3 therefore face east, away from their write port.

Runs top-8 and top-9: unmirrored lanes, and buffered clock trunks
------------------------------------------------------------------

Run top-8 routed to GDS with the lanes unmirrored, on the RTL of commit ``71461f2``. It missed setup by
95.4 ps, on the AXI inputs into regions behind a root gate (write arbiter 0 and the refill unit). The mean
register arrival that the port budgets count from is 530 ps at the slow corner and 285 ps at the fast one.
The write arbiter's registers sit at 518 ps and 386 ps: 12 ps early at the slow corner and 101 ps late at the
fast one, because their branch crosses about 200 um from the root gate at the clock pin on long bare wires,
whose delay does not shrink with the cells' at the fast corner. Hold repair at the fast corner then padded
these inputs, and the padding costs about twice as much at the slow corner::

   axw0_wready (in)                                          2.2  987.0
   input12073/Y (BUFx3_ASAP7_75t_SL)                        26.4 1013.4
   hold53464/Y (BUFx4_ASAP7_75t_R)                          48.6 1062.0
   ...
   hold53470/Y (BUFx2_ASAP7_75t_R)                          31.0 1476.8
   u_write_arb0.order_read[1]$_SDFFE_PP0P_/D                     1476.9
   slack (VIOLATED)                                               -95.4

Run top-9 buffers the tree's long trunks every 50 um (``-distance_between_buffers``), so that every branch's
delay is mostly in cells and follows the corner alike. Its tree runs 120 ps later (latency 414 to 659 ps),
and the hold repair after it needs 1,240 buffers instead of 18,555. Hold buffers in all stages fell from
29,688 to 21,032, and the ECO stage closed the last misses.

========================================= =================== ===================
Figure                                    top-8               top-9
========================================= =================== ===================
Tree, repaired setup / hold               -58.2 / -176.5 ps   -11.5 / -76.7 ps
Global route, held-back capacity          469 gcell edges     417 gcell edges
                                          over, none over     over, none over
                                          the tracks          the tracks
Global route, repaired setup / hold       -76.8 / +2.0 ps     -10.5 / +0.1 ps
Detailed route setup / hold               -97.3 / -25.8 ps    -5.7 / -9.7 ps
After the ECO, setup (SS) / hold (FF)     -95.4 / +7.1 ps     +1.0 / +6.1 ps
Router markers                            2                   2
Hold buffers, tree / global / ECO         18,665 / 9,633 /    1,240 / 11,776 /
                                          1,390               8,016
Cells with lanes and taps                 133,619             126,042
========================================= =================== ===================

Setup is read at the slow corner and hold at the fast corner, on extracted wires from the detailed route
on. The two router markers of both runs are the clock and reset pins, which the floorplan put off the M5
tracks (``RightWayOnGridOnly`` at x = 416.016 and 416.976 um); they are now snapped onto the tracks. Run
top-9 was made from the scripts of its commit in a folder of its own, on the lane of ``runs/lane_routed.rst``.

Runs top-10 to top-12: where the root gates stand
-------------------------------------------------

Run top-10, on the lane of run lane-7 and with the clock and reset pins on tracks, routed to GDS with no
router marker and closed after the ECO at setup +2.4 ps and hold +10.2 ps. Sign-off's timing preview of it
(``--only slack,electrical,clocks``) then found the tree builder had moved the root gates from the clock pin
toward their sinks (the gate of lane 0 to x = 91 um, beside the lane's clock pin), while their enable flops,
taken off the tree and hung on their gates' nets afterwards, had stayed at the clock pin::

   clkbuf_leaf_0_clk/Y (BUFx16f_ASAP7_75t_L) (91, 112)
   u_clock_ctrl.g_lane_gate[0].u_gate.u_icg/CLK input (ICGx1_ASAP7_75t_R) (91, 112)
   u_clock_ctrl.lane_enable[0]$_SDFF_PP1_/CLK input (SDFHx1_ASAP7_75t_R) (442, 7)
   u_clock_ctrl.lane_enable[0]$_SDFF_PP1_/CLK  320.00  359.30  -39.30 (VIOLATED)

The same preview read setup at -2.9 ps (``axw1_awready`` to the write arbiter) where the flow read +2.4 ps.

Run top-11 held the root gates, their inverters and enable flops beside the clock pin (placement status
FIRM) through the tree, as the plan places them. The enable paths then missed by up to 193 ps: each enable
flop is clocked at the root, ahead of the tree, while its input is logic after registers that the tree
clocks about 400 ps later (``lane_enable <= lane_busy | ...`` in the clock control, from the ingress and
crossbar state)::

   Startpoint: g_stream[1].u_ingress.busy_valid$_SDFF_PP0_
   Endpoint: u_clock_ctrl.lane_enable[0]$_SDFF_PP1_
   slack (VIOLATED)                                      -175.9

The plan's answer to this hazard is an enable fed by a balanced register one cycle earlier, with no logic
between; the RTL has logic there, so gates at the clock pin cannot close. Run top-12 leaves the gates where
the tree builder puts them and moves each enable flop and its inverter beside its gate after the tree.

=============================================== =============== =============== ===============
Figure                                          top-10          top-11          top-12
=============================================== =============== =============== ===============
Root gates                                      moved by the    held at the     moved by the
                                                tree builder    clock pin       tree builder
Enable flops                                    at the clock    at the clock    beside their
                                                pin             pin             gates
Tree, repaired setup / hold                     -24.9 / +0.4    -261.2 / +12.0  -127.2 / +1.3
Global route, repaired setup / hold             +8.3 / +12.0    -240.3 / +12.2  -62.9 / +4.8
After the ECO, setup (SS) / hold (FF)           +2.4 / +10.2    -193.4 / +9.1   +0.3 / +8.5
Clock pin slew over its limit                   1 pin           not checked     none
=============================================== =============== =============== ===============

Figures are in ps, from the flow's extraction. Run top-12 was first made in a folder of its own on the same
lane, and then again in ``build/top`` by ``make final-top`` for sign-off.
