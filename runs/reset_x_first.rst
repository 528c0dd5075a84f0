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

Both resets are asserted together at power-up, as the specification states. The APB reset is held 6
``pclk`` cycles and the core reset 20, 72 or 120 ``clk`` cycles, so that it ends first, with the APB reset
or after it (the minimums are 4 and 16).

========== ======================================================================= ====== ========
Test       Resets                                                                  RTL    Netlists
========== ======================================================================= ====== ========
both       both released together (``rst_n`` at 66.2 ns, ``presetn`` at 66.3 ns)   pass   pass
core_first ``rst_n`` released first (18.9 ns), ``presetn`` at 66.3 ns              pass   pass
apb_first  ``presetn`` released first (66.3 ns), ``rst_n`` at 109.9 ns             pass   pass
core_reset after power-up, ``rst_n`` alone with 4 reads outstanding and an APB     pass   pass
           read in flight, then the queue pairs cached before it and an APB read
           in the first cycle after it
apb_reset  after power-up, ``presetn`` alone in the middle of an APB read with     pass   pass
           traffic running, then a read in the first ``pclk`` cycle after it
========== ======================================================================= ====== ========

The RTL column is ``make reset-sim`` on the RTL at commit ``e9f4d12`` (about 1 s a test, 6 s in all). The
netlist column is ``make reset-sim-netlist`` on the routed top with four routed lanes, built from the RTL
after commit ``71461f2`` (12 to 36 s a test, 214 s in all). Two lines of the core reset test::

     reset x: rst_n low at 319.182 ns, after 8 ingress beats and 4 reads, none answered
     reset x: APB read of 0x020 (FRAGMENTS during the core reset): prdata 0x00000000, pslverr 1, 2 wait cycles

A register read started 12 core cycles after ``rst_n`` rose completed with ``apb_pslverr`` in an earlier run,
because the APB side still saw the core reset through its synchronizer. The specification states that outcome
only for accesses during the core reset.

Netlists: unknowns when the core left reset first
-------------------------------------------------

The first netlist runs, on the placed netlists of the RTL before commit ``71461f2``, failed whenever
``rst_n`` ended before the APB reset had acted. The control outputs were known at the end of the core reset
hold and became unknown after it::

     reset x: end of rst_n hold: ing_ready 0000, arvalid 0, rready 0, awvalid 00, wvalid 00, bready 00
     reset x: rst_n high at 18.882 ns
     reset x: ing_ready unknown at 23.660 ns (0000000000000000000000000000xxxx)
     reset x: apb_pready unknown at 130.300 ns (0000000000000000000000000000000x)

``ing_ready`` stayed unknown from 23.7 ns to the end, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``
from 130 ns, and ``axr_arvalid`` and the write ports' valids later, and no window was read. Following the
unknowns back through the netlist, the first reset register to become unknown was ``u_apb_regs.armed``
(21.9 ns), then ``u_apb_regs.stream_enable``, ``u_apb_regs.acknowledge`` (22.8 ns) and each stream's
``ready_q`` (23.7 ns). ``armed`` takes ``request_seen``, the core's synchronized copy of the APB side's
``request`` register, which only the APB reset defines, about 25 ns after ``presetn`` falls. With
``rst_n`` held 120 cycles, past that, the same netlists passed.

The RTL passed the same case, because ``if (!request_seen)`` with ``request_seen`` unknown leaves ``armed``
at 0. In the chip the unknown is a power-up value, and a ``request`` raised by an APB state that powered up
waiting could have written a core register with an address and data that were never loaded.

The RTL now carries ``presetn`` through a third synchronizer into ``clk`` and keeps ``armed`` low while that
copy is low (commit ``71461f2``), and the specification states that both resets are asserted together at
power-up and may end in either order. An earlier test that powered up with ``rst_n`` alone was dropped,
because that power-up is outside the specification.

============================================ ========================== =============
Netlist run, ``rst_n`` released first        Before ``71461f2``, placed After, routed
============================================ ========================== =============
control outputs unknown after the core reset all, from 23.7 ns on       none
window reads after the core reset            0 of 4                     4 of 4
============================================ ========================== =============

Bad inputs
----------

``make reset-sim-bad`` runs the script on bad inputs, each of which must fail. All six failed (6 s).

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
the main testbench checks. Power-up with only one reset asserted is not run.
