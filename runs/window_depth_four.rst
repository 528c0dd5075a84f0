Window depth of four and four write data credits
================================================

The first synthesis gave a lane of 56,491 cells and 13,576 registers at ``WINDOW_DEPTH`` = 8, against the
plan's 26,000 cells, and a top of 82,184 cells and 25,498 registers against the plan's 16,000. The sizing
rule takes the window depth, within the 4 to 8 that the specification accepts, that brings the lane nearest
its planned size. The RTL first stalled at a depth of 4, because the lengths SRAM wrapper had no 64x128
shape, and with 4 write data credits, because the write buffers' pointers were fixed at 3 bits. Both were
made to follow the package, and every bench run then passed at 8 and 8, at 4 and 8, and at 4 and 4.

Runs lane-4 and top-4 are the package at 8 entries and 8 credits, lane-5 and top-5 at 4 and 4, both from
``make place-lane place-top`` on otherwise equal RTL.

================================ ================= ================= ================= =================
Figure                           lane-4            lane-5            top-4             top-5
================================ ================= ================= ================= =================
Synthesized cells                56,491            50,453            82,184            75,204
Registers                        13,576            12,961            25,498            20,863
Lane core or top die (um)        202.5 x 135.0     197.3 x 131.5     853.0 x 213.6     832.0 x 210.1
Placed setup WNS                 +54.9 ps          +35.2 ps          +25.8 ps          -14.0 ps
Placed setup TNS                 0                 0                 0                 -52.4 ps
SLVT share                       4.4%              4.4%              4.6%              5.1%
================================ ================= ================= ================= =================

The slack is at the slow corner with 5% derates, 10% on the SRAMs, 27 ps of uncertainty, ideal clocks, scan
flops and clock gates. The top is timed against the placed lane's slow view, which has no clock tree, so
its figures are estimates. Hold, the clock tree and routing were not run.

The top's worst path in top-5 runs from the slot allocator's reserved slot to its state register, through
about fifteen gates of the eviction decision::

   u_slot_alloc.reservation_slot[6]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   60.7   60.7
   ...
   u_slot_alloc.state[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_SL)             7.6  864.9
   slack (VIOLATED)                                                       -14.0

It is within the trial netlist's bound of -45 ps and is the first path to restructure before routing. The
die is still about 16% wider than the plan's 720 um, so the project's floorplan check fails on the top
(``make check-top``) until the outlines are fixed at RTL freeze.
