Four-state reset simulation: first runs
=======================================

The four-state reset simulation checks that no control output of ``rsp_top`` is unknown after reset. You run
it on the RTL with ``make reset-sim``, and on the netlists with ``make reset-sim-netlist`` (placed netlists
by default, ``SCAN_TOP_NETLIST`` and ``SCAN_LANE_NETLIST`` name others). The runs below used
``CPUS=8-9 THREADS=2``.

How it works
------------

``tb/rsp_reset_x_tb.sv`` starts from the simulator's unknown state, with every SRAM model filled with unknowns
at time 0 (``+sram_start_x``, a switch that the models in ``models/`` gained for this and that changes
nothing without it). The script counts the models' reports of that fill and fails unless all 23 SRAMs
report. ``apb_psel`` is low through every ``presetn``. After each reset hold the bench checks, on every
falling edge of its clock, that ``ing_ready``, ``axr_arvalid``, ``axr_rready``, ``axwN_awvalid``,
``axwN_wvalid``, ``axwN_bready`` (on ``clk``) and ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` (on
``pclk``) are known, and that ``ing_ready`` is low at the end of the core reset hold. Between and after the
resets it reads and writes registers and sends single-beat fragments on all four streams. No read is ever
answered, so after a core reset the first fragment on each of the four lanes must read its window exactly
once. A stale or unknown directory entry taken as a hit shows as a missing read, so the bench also fails
unless 4 reads follow the last core reset.

The core reset is held 20 ``clk`` cycles and the APB reset 6 ``pclk`` cycles, above the minimums of 16 and
4 in the specification.

========== ============================================================== ====== ========
Test       Resets                                                         RTL    Netlists
========== ============================================================== ====== ========
both       both together from the unknown start, ``rst_n`` released       pass   fail
           first (18.9 ns, ``presetn`` at 66.3 ns)
core_reset ``presetn`` then ``rst_n`` at power-up, then ``rst_n`` alone   pass   pass
           with 4 reads outstanding and an APB read in flight, then the
           queue pairs cached before it and an APB read in the first
           cycle after it
apb_reset  ``presetn`` then ``rst_n`` at power-up, then ``presetn`` alone pass   pass
           in the middle of an APB read with traffic running, then a
           read in the first ``pclk`` cycle after it
core_first ``rst_n`` alone from the unknown start (core outputs judged),  pass   fail
           then ``presetn``
apb_first  ``presetn`` alone from the unknown start (APB outputs          pass   pass
           judged), then ``rst_n``
========== ============================================================== ====== ========

Each RTL test took about 1 s and the five 6 s in all. The netlist runs (``build/top/placed.v`` with four
copies of ``build/lane/placed.v``) took 13 to 53 s each, 156 s in all.

RTL
---

Every test passes. Two lines of the core reset test::

     reset x: rst_n low at 339.202 ns, after 8 ingress beats and 4 reads, none answered
     reset x: APB read of 0x020 (FRAGMENTS during the core reset): prdata 0x00000000, pslverr 1, 2 wait cycles

In ``apb_first`` the first register read, started 12 core cycles after ``rst_n`` rose, completed with
``apb_pslverr``, because the APB side still saw the core reset through its synchronizer. The specification
states that outcome only for accesses during the core reset.

Netlists: unknowns when the core leaves reset first
---------------------------------------------------

On the placed netlists, ``both`` and ``core_first`` fail and the other three pass. In ``both`` the control
outputs are known at the end of the core reset hold and become unknown after it::

     reset x: end of rst_n hold: ing_ready 0000, arvalid 0, rready 0, awvalid 00, wvalid 00, bready 00
     reset x: rst_n high at 18.882 ns
     reset x: ing_ready unknown at 23.660 ns (0000000000000000000000000000xxxx)
     reset x: apb_pready unknown at 130.300 ns (0000000000000000000000000000000x)

``ing_ready`` stays unknown from 23.7 ns to the end, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` from
130 ns, and ``axr_arvalid`` and the write ports' valids later. Following the unknowns back through the
netlist, the first reset register to become unknown is ``u_apb_regs.armed`` (21.9 ns), then
``u_apb_regs.stream_enable``, ``u_apb_regs.acknowledge`` (22.8 ns) and each stream's ``ready_q``
(23.7 ns). ``armed`` takes ``request_seen``, the core's synchronized copy of the APB side's ``request``
register. That register is reset only by the APB reset, which reaches it through its own synchronizer
about 25 ns after ``presetn`` falls, after the core has left its reset at 18.9 ns. With ``rst_n`` held for
120 cycles, past the APB reset's effect, ``both`` passes on the same netlists.

The RTL passes the same case because ``if (!request_seen)`` with ``request_seen`` unknown leaves ``armed``
at 0. In the chip the unknown is a real power-up value. If ``request`` powers up low, ``armed`` sets, and
an APB state that powers up in a waiting state can then raise ``request`` with an address, write flag and
data that were never loaded, so a core register (for example ``CTRL.ENABLE`` or ``SGL_BASE``) may be
written before the APB reset acts. The specification gives minimum hold times for each reset but no order
between them. Either an order (``presetn`` to act before ``rst_n`` is released) or a core side that ignores
the request until the APB reset has been seen would close this. The RTL is unchanged, and the netlist test
stays failing until one of these is decided.

Bad inputs
----------

``make reset-sim-bad`` runs the script on bad inputs, each of which must fail. All six failed.

======================= ====================================================== ==========================================
Case                    Input                                                  How it failed
======================= ====================================================== ==========================================
missing RTL             a design folder that does not exist                    ``FAIL missing``
missing netlist         netlist paths that do not exist                        ``FAIL missing``
no simulator            the RTL with no simulator on the path                  ``no verdict (exit 127)``
time limit              the RTL with a limit of 0.05 s                         ``passed its limit``
read data without reset a copy of the RTL without ``apb_prdata``'s reset       ``apb_prdata unknown at 60.300 ns``
directory without reset a copy of the RTL in which the core reset keeps the    ``0 window reads since the last core
                        directory's valid bits                                 reset``
======================= ====================================================== ==========================================

A copy of the RTL without ``apb_pready``'s reset passes, a known miss of the RTL run. The APB state starts
unknown, the RTL's ``case`` takes its default branch on the unknown state, and that branch clears the
ready. The netlist run has no such default branch, so ``make reset-sim-netlist`` is the stronger check of a
missing reset. The directory case, too, was caught only by the read count: its unknown valid bits reached no
control output.

What this does not cover
------------------------

The bench judges the control outputs and the window reads, not the data outputs or the memory image, which
the main testbench checks. The routed netlists were not yet run.
