Top: first placements
=====================

The top was placed with the lane as a block, from the abstract and slow timing view of the placed lane
(ideal clocks inside the lane, so these figures are estimates). ``make place-top`` runs the same stages as
the lane.

======================== ================== ================== ==================
Figure                   Run 1              Run 2              Run 3
======================== ================== ================== ==================
Netlist instances        105,854            107,268            89,366
Registers                25,190             25,504             25,504
Die (um)                 814.1 x 207.1      822.3 x 208.4      820.6 x 208.2
Placed setup WNS         -545.2 ps          -204.7 ps          +67.5 ps
Placed setup TNS         -15,528 ps         -1,331 ps          0
======================== ================== ================== ==================

Run 1 failed on wires. All 21 scan ports sat at the east end, so each lane's last scan flop drove its
``scan_out`` across the die at the functional clock::

   u_lane0/scan_out[3] (rsp_lane)              170.6  170.6
   ... eight buffers ...
   output14942/Y (BUFx2_ASAP7_75t_L)            86.8  919.8
   slack (VIOLATED)                                   -545.2

The fix placed each lane's scan ports under that lane's control pins, gave ``scan_en`` and ``test_mode``
the lane's data budget (the top now takes them with an input delay of 0), and bounded the APB crossing by
two core cycles, since the held data is read no earlier than two core edges after the request.

Run 2 failed on RTL paths and on the refill wire. The worst were a lane clock enable computed through
twelve gates from the write arbiter's counters (-204.7 ps at ``u_clock_ctrl.lane_enable[3]``), a 28-gate
chain to ``u_slot_alloc.free_lowest[0]`` (-118.5 ps), and refill entries from the staging SRAM under lane 0
to lane 3, ten buffers over the die (-21.3 ps at ``u_lane3/entry_address[3]``). The floorplan then moved the
staging SRAM and the AXI read pins beside the directory in the middle and the test pins next to the ingress
pins.

Run 3, with the moved floorplan and the RTL of that time, met setup with 67.5 ps to spare. The RTL had
changed between runs 2 and 3, so the gain is not the floorplan's alone. Hold, clock tree and routing were not
run. The top's synthesized netlist holds 89,366 cells with buffers and ties. The size check of sign-off allows
1.5 times the planned 32,000 cells, buffers and ties aside, and that count was not taken here.

The picture ``doc/images/rsp_top_placed.png`` was first made by ``make images`` from run 3's placed DEF; it now
shows the placement of run top-16, which run top-17 keeps. It is drawn at 3,400 pixels across, so
that the top's cells are drawn, and then scaled down to 1,600 pixels, where the cells show as grey shading.
