Power of the final netlists, first run
======================================

``make power`` gives the power of the top and its four lanes at full load (``+test=workload``), with one
lane busy (``+test=one_lane``) and at idle (``+test=idle``), each over the window that its bench run prints,
and checks the specification's two power limits on them.

Method
------

The activity comes from the bench's own runs on the final netlists. ``scripts/power_cells.py`` writes a
zero-delay Verilog model of every standard cell that the netlists use from the function, flip-flop and
clock-gate statements of the kit's typical Liberty, and the SRAMs run on the project's models. Verilator
builds the unchanged bench around the top's netlist, which instantiates the lane's netlist four times, with
taps and fillers left out of copies of both netlists. Each load is run twice. The first run must end with
``BENCH PASS`` on the netlists and gives the window from the run's ``FIGURE`` lines (``load_start_ns`` and
``load_end_ns``, or ``idle_start_ns`` and ``idle_end_ns``). The second run dumps every net from the start
of that window (``scripts/power_window.sv``, bound into the bench) and must print the same window.

The layout tool's timer then reads the typical Liberty, both netlists, each level's extracted parasitics
(the lane's once for each copy, by its instance path), the top's constraints in ``func`` mode with
propagated clocks, and the dump over exactly the window (``read_vcd`` with its begin and end times). It
reports the power of every cell, which the script sums by level, standard cells apart from SRAMs. The SRAM
enables and clocks are counted in the same window straight from the dump. The clock of every register is
traced back through buffers and gates to the clock port, which names the outermost gate in front of it.

Inputs
------

The final files were copied aside before the run. The script prints each input with its date and hash.

=================================== ===================== ==============
File                                Written (UTC)         sha256 (first)
=================================== ===================== ==============
top ``final.v``                     2026-12-20 13:09      14974595e554
lane ``final.v``                    2026-12-20 12:31      5e2043e17d3d
top ``final_slow.spef``             2026-12-20 13:09      e9ca7e5d09af
lane ``final_slow.spef``            2026-12-20 12:31      6d3e91044fe5
``tb/rsp_tb.sv`` (commit c68e70f)   2026-12-20 13:47      28e975127eb9
=================================== ===================== ==============

The ASAP7 platform has one set of extraction rules, so the slow and fast parasitics files are the same.
Building the bench took 25 minutes on three cores, and the three loads 11 minutes. Every pin of the
design got its activity from the dump (1,453,801 pins, none left to a default).

Results
-------

All three runs ended with ``BENCH PASS`` on the netlists. The windows are the bench's: 2,000 cycles at full
load and one lane, 3,000 at idle.

========= ============== ========== ============= ============= ============= ==========
Load      Window (ns)    Level      Cells (mW)    SRAMs (mW)    Total (mW)    Share
========= ============== ========== ============= ============= ============= ==========
full      1,220 to 3,038 top        47.875        6.319
full                     each lane  32.381-32.472 18.426-18.435
full                     all        177.594       80.039        257.634       100%
one lane  1,220 to 3,037 top        22.572        1.884
one lane                 lane 0     32.476        18.434
one lane                 lanes 1-3  0.062 each    0.645 each
one lane                 all        55.235        22.251        77.486        30.1%
idle      1,007 to 3,737 top        1.125         0.387
idle                     each lane  0.062         0.645
idle                     all        1.374         2.965         4.339         1.7%
========= ============== ========== ============= ============= ============= ==========

At full load the timer's groups are sequential 95.7 mW, combinational 40.9 mW, clock network 41.0 mW and
SRAMs 80.0 mW. At idle the clock network up to the root gates is most of the standard-cell power (0.855 of
1.374 mW), and the SRAMs draw only their leakage.

================================================= ================= ======== =======
Check                                             Figure            Limit    Verdict
================================================= ================= ======== =======
idle standard-cell power against full load's      0.8% (1.374 of    15%      pass
                                                  177.594 mW)
idle SRAM enables (19 ``ce_in``, 4 x ``ren_in``   0 rises, never    none     pass
and ``wen_in``) in the window                     high
idle SRAM clock edges in the window               0                 (plan)   noted
one-lane total power against full load's          30.1%             45%      pass
================================================= ================= ======== =======

The idle check compares standard cells with standard cells. Against the full load's total power the idle
standard-cell power is 0.5%.

Registers outside the root gates
--------------------------------

The ingress registers, skid buffers and the directory read stage stand behind leaf gates rather than the
root gates of ``rsp_clock_ctrl`` (finding DR-04 of `Valaam-RSP design review`_). The script counts them
by the outermost gate in front of each register.

==================================== ====== ========= ========== ===========
Outermost gate                       Root   Registers Idle (uW)  Full (uW)
==================================== ====== ========= ========== ===========
``g_stream[*].u_ingress.u_gate``     no     5,956     3.8        5,360.2
``u_slot_alloc.u_gate``              no     4,981     2.3        6,639.5
``u_directory.u_gate``               no     570       0.3        779.8
``u_apb_regs.u_core_gate``           no     300       0.1        408.2
``u_apb_regs.u_apb_gate``            no     80        0.0        0.0
none (synchronizers, gate enables)   no     46        56.1       70.7
``u_clock_ctrl`` lane gates          yes    51,844    38.1       76,140.5
``u_clock_ctrl`` write gates         yes    6,492     2.8        4,697.8
``u_clock_ctrl`` crossbar gate       yes    1,384     7.2        1,580.5
``u_clock_ctrl`` refill gate         yes    1,056     2.1        2.1
==================================== ====== ========= ========== ===========

The 11,933 registers outside the root gates draw 62.7 uW at idle, 4.6% of the idle standard-cell power, and
13.3 mW at full load. Their leaf gates stay shut at idle, so the ingress registers draw only leakage there.
The 46 registers on the free-running clocks draw most of that 62.7 uW.

Rerun on the top's final layout of 13:53
----------------------------------------

The top's flow was run again after the first run, and its final files were rewritten at 13:53 UTC (top
``final.v`` bbbe026fcc0d, ``final_slow.spef`` f43fe3fb92d2), with the lane's files unchanged. The bench had
moved on to commit d7a1c68 (``tb/rsp_tb.sv`` dde75608c78b). ``make power`` on those files passes again, and
the idle run was repeated once more after the enable count was made to see an enable held high through the
whole window: it found none.

====================================== ============== ==============
Figure                                 13:09 layout   13:53 layout
====================================== ============== ==============
full load, standard cells              177.594 mW     177.255 mW
full load, SRAMs                       80.039 mW      80.039 mW
full load, total                       257.634 mW     257.294 mW
one lane busy, total                   77.486 mW      77.467 mW
one lane busy against full load        30.1%          30.1%
idle, standard cells                   1.374 mW       1.329 mW
idle cells against full load's cells   0.8%           0.7%
idle SRAM enables and clock edges      none           none
registers outside root gates, idle     62.7 uW        63.0 uW
====================================== ============== ==============

Estimates and limits
--------------------

* The SRAM figures rest on the platform's single typical SRAM view, which is not characterized from a layout,
  so they are estimates, and so is every total that includes them (the one-lane share among them). They
  are not the 4 mW and 3 mW per macro that the plan uses for IR drop.
* The simulation has no delays, so glitches are not counted, as in the sign-off's power check.
  Combinational power is a lower bound.
* Power is taken at the typical corner, the sign-off's default. Leakage at the slow corner is several times
  higher, and the idle figure is the one that it moves most.
* The figures hold for the bench's traffic in its windows; other traffic gives other figures.

Failures seen on the way
------------------------

===================================================== ========================================================
Input                                                 Outcome
===================================================== ========================================================
a top netlist that does not exist                     ``FAIL missing input build/top/missing_final.v``, exit 2
the lane's parasitics cut to 60 of 73 MB              the timer stops on ``STA-1670 ... syntax error at the
                                                      end of the file``, ``FAIL exit 1``
placed netlists, first dump (nets named ``_N_`` not   ``FAIL no SRAM enable found``: the dump held 31,000
traced)                                               of the nets; the bench is now built with
                                                      ``--trace-underscore``
placed netlists, timer's annotation report            ``FAIL idle: activity annotation not parsed``: the
                                                      report had another layout than the script read; the
                                                      parser now reads it
===================================================== ========================================================

The script also stops when a bench run does not end with ``BENCH PASS``, prints no single window or another
window when dumped, when a timer session fails or times out, when fewer than 95% of the pins get activity
from the dump, or when more than 1,000 nets lack parasitics.

Not run
-------

The power at the slow corner, the IR drop at these figures and a second traffic pattern were not run.

.. _Valaam-RSP design review: ../doc/design_review.rst
