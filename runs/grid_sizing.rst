Grid sizing
===========

The first full pass left both levels over their IR drop shares (`Valaam-RSP plan`_, section Supply and IR
drop): the lane at 0.44% on VSS against 0.4%, and the top at 5.93% on VDD and 6.40% on VSS against 2.0%.
These runs sized the grids again. The layouts are those of the scripts of commit ``c8bb4bf``.

Where the drop came from
------------------------

The lane's worst points were the two SRAM clock buffers under the cursor register file, at 3.08 mV on
VSS, and the file itself at 2.77 mV. The cells' M1 and M2 rails are 18 nm wide, so a cell 2.7 um from the
nearest M5 strap drops more across its rail than across the whole grid above it, and the file's M4
straps met one via each from M5 straps 1.08 um apart.

The top's drop lay at the lanes (``build/signoff-top/ir`` of run top-signoff-1). The analysis draws a
block's current at the middle of each of its pin shapes. The largest currents ran along the M8 straps
from the M7 strap at each lane's centre line to the nearest M9 strap, 13 mA in one M8 segment, and the
worst lane's centre line lay 22 um from an M9 strap of its net.

Lane
----

Two grids were built from the same placement on copies of the lane (run lane-8a and lane-8b), each
routed to GDS, and their drop read by ``signoff run signoff/rsp_lane.toml --only ir`` in a folder of its
own:

======================================== ============ ============ ================= ==================
Lane grid                                VDD drop     VSS drop     Flow setup (SS)   M6 pins a net
======================================== ============ ============ ================= ==================
lane-7: M5, M6 5.4 um, SRAMs 1.08 um     0.378%       0.440%       +32.5 ps          25
lane-8a: M5 2.7 um, SRAMs 0.54 um        0.24%        0.36%        +26.3 ps          25
lane-8b: M5, M6 2.7 um, SRAMs 0.54 um    0.19%        0.31%        +17.4 ps          49
======================================== ============ ============ ================= ==================

Both routed clean, without router markers or antenna faults. Grid 8b was taken: it leaves the larger
margin in the lane, and it gives the top twice as many M6 pins, so that each pin carries half the current
from the top's M7 straps into the lane. The worst points stay at the SRAM clock buffers (2.17 mV on VSS)
and the cursor file (1.34 mV on VDD).

Top
---

The M8 and M9 straps were made 2.0 um wide, the widest that the rules allow, with VDD and VSS every
3.125 um, eight pairs to a bump pitch, and placed so that every 16 um pad covers three straps of its own
rail. M7 straps stand every 2.16 um of each net over the lanes. The bumps are entered as four points on
each strap under a pad (``make bump-sources``), which sign-off reads from the configuration.

The grid sizing run ``make ir-top`` (``flow/ir_grid.tcl``) on the routed top with lane 8b, with the cells
at the timer's default activity (276 mW in all) and each lane at 51.5 mW, gave::

   ir grid: VDD fed at 516 points
   ir grid: VSS fed at 496 points
   Net              : VDD
   Worstcase IR drop: 6.77e-03 V
   Percentage drop  : 0.97 %
   Net              : VSS
   Worstcase IR drop: 6.52e-03 V
   Percentage drop  : 0.93 %

The worst points are now top cells in the south band (436.9, 87.8 um on VDD); the lanes' pins read 2.7
to 3.8 mV. This run is the flow's own estimate. The sign-off figure is that of the whole run in
``runs/top_signoff.rst``.

.. _Valaam-RSP plan: ../doc/plan.rst
