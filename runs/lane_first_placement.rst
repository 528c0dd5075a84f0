Lane: first placement
=====================

The lane was taken from its first RTL through synthesis, floorplan, grid, scan swap, timing-driven global
placement, scan stitch and repair with ``make place-lane``. The outline is sized from the netlist: cell
area plus the scan swap, plus 10% for repair, plus the macros, at 54% utilization and 3:2.

========================== ================= ================= =================
Figure                     First RTL         Second RTL        Third RTL
========================== ================= ================= =================
Netlist instances          56,306            48,247            47,851
Registers                  13,999            12,237            12,363
Lane core (um)             203.7 x 135.8     193.2 x 128.8     194.4 x 129.6
Placed setup WNS           +30.6 ps          +31.6 ps          +29.5 ps
Placed setup TNS           0                 0                 0
========================== ================= ================= =================

The instance counts are those that the floorplan stage read from each netlist, and the slack from the repair stage
(``slack placed``), at the slow corner with 5% derates, 27 ps of uncertainty, ideal clocks, scan flops and
clock gates. Hold, routing and clock tree were not run.

The worst endpoints of the third run are the lane's write data outputs, which spend 190 ps of their
250 ps budget in the flop, an inverter and the output buffer::

   u_writer.w_data[98]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)   90.9   90.9
   _063147_/Y (INVx1_ASAP7_75t_SL)                          49.7  140.6
   output6674/Y (BUFx2_ASAP7_75t_SL)                        50.0  190.6
   slack (MET)                                                     31.7

The register-to-register paths end in the segment's prefix sums (``u_segment.r9_second_sum``, +42 ps) and
the cursor (``u_cursor.cursor``, +51 ps). The lane meets the placement target of -45 ps.

The lane is about 15% wider and taller than the plan's 170 x 113 um, because it has about 12,300 registers
against the plan's 7,500. The floorplan check passes on every run (utilization 0.52, every pin on the south
edge on M3 or M5, each SRAM's pin edge facing 6 um of channel, four chains of about 3,060 flops, SLVT 5%).

The picture ``doc/images/rsp_lane_placed.png`` was first made by ``make images`` from the third run's placed DEF;
it now shows the placement of run lane-8b, the lane that is signed off.
