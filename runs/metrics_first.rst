SLVT share and measured floorplan, first runs
=============================================

``make slvt`` counts the cells of each level's final netlist by threshold voltage, and ``make measure``
measures the final layouts of both levels against the plan's floorplan and reports their clock trees. Both
took the final files of the lane (written 2026-12-20 12:31 UTC) and of the top (13:09 UTC), copied aside so
that a later rerun of the flow could not change them during the run. Each script prints every input with its
date and content hash.

=================================== ===================== ==============
File                                Written (UTC)         sha256 (first)
=================================== ===================== ==============
top ``final.v``                     2026-12-20 13:09      14974595e554
lane ``final.v``                    2026-12-20 12:31      5e2043e17d3d
top ``final.def``                   2026-12-20 13:09      22668da917cb
lane ``final.def``                  2026-12-20 12:31      8f54f321f7d2
top ``final_slow.spef`` (= fast)    2026-12-20 13:09      e9ca7e5d09af
lane ``final_slow.spef`` (= fast)   2026-12-20 12:31      6d3e91044fe5
=================================== ===================== ==============

SLVT share
----------

The script counts every standard cell of a netlist and leaves out taps and fillers, which have no logic.
The overall share counts the top's own cells once and the lane's four times. The specification's limit is
35% of cells.

======================== ======= ======= ====== ====== ====== =======
Level                    Cells   RVT     LVT    SLVT   SLVT   Verdict
======================== ======= ======= ====== ====== ====== =======
lane (one copy)          58,416  52,241  3,584  2,591  4.4%   pass
top (own cells)          125,044 98,457  13,901 12,686 10.1%  pass
overall (top + 4 lanes)  358,708 307,421 28,237 23,050 6.4%   pass
======================== ======= ======= ====== ====== ====== =======

The placed netlists of the same afternoon gave 4.2% for the lane, 3.8% for the top and 4.1% overall, so the
tree, routing and repair took the top from 3.8% to 10.1%.

Floorplan and clocks
--------------------

One timer session for each level and corner reads the DEF with the kit's LEF (the top also with the lane's
abstract), the corner's Liberty, the constraints in ``func`` mode with the clock tree built, and the level's
extracted parasitics. Utilization counts cells, taps and macros over the core. Skew is the timer's
``report_clock_skew`` (registers joined by a path, uncertainty included), and insertion delay is the rising
edge's arrival at register clock pins, macros left out. The plan sets no figure for skew or insertion delay,
so those are reported only.

=============================== ================================================ ====================== =======
Figure                          Measured                                         Plan                   Verdict
=============================== ================================================ ====================== =======
lane core                       197.3 x 131.5 um                                 about 170 x 113 um     note
lane utilization                53.6%                                            54% (within 3 points)  pass
lane aspect ratio               1.500                                            3:2 (within 5%)        pass
lane pins                       870, all on the south edge                       all on the south edge  pass
top die                         832.0 x 258.1 um                                 about 720 x 190 um     FAIL
top core utilization            19.9% of 828 x 116 um                            none                   note
lanes                           one row, bottom edges at 122.3 um, 2.2 um from   one row in the north   pass
                                the north edge
channels between lanes          10.10, 9.95 and 9.95 um                          at most 12 um          pass
top pins                        2,557, all on the south edge                     all on the south edge  pass
=============================== ================================================ ====================== =======

=========================================== ======================= =======================
Clock figure (ps)                           Slow corner             Fast corner
=========================================== ======================= =======================
lane insertion delay, 12,966 registers      219.5 to 291.3, mean    132.9 to 187.9, mean
                                            246.3                   149.1
lane skew, setup and hold                   76.6 and -60.6          66.9 and -50.8
top ``clk`` insertion delay, 20,779         37.6 to 709.5, mean     21.2 to 413.4, mean
registers                                   635.9                   372.2
top ``clk`` skew, setup and hold            689.5 and -637.9        415.9 and -377.3
top ``pclk`` insertion delay, 89 registers  315.7 to 365.9          180.7 to 207.8
top ``pclk`` skew, setup and hold           128.1 and 73.0          83.7 and 39.5
``clk`` at the lanes' clock pins            336.4 to 418.5          208.6 to 243.0
=========================================== ======================= =======================

The top's ``clk`` skew is that of the root gates' enable flip-flops, which the plan clocks at the root ahead
of the tree (the earliest arrivals, 37.6 ps at the slow corner), against the registers behind the tree (mean
635.9 ps). A lane register sees the top's arrival at its lane's clock pin plus the lane's own insertion
delay, about 556 to 710 ps at the slow corner, which brackets the top's mean. The paths that this skew
costs are in the flat timing record (`Flat timing, first run <flat_timing_first.rst>`_).

The top die fails the plan's outline by 16% in width and 36% in height. The placement of the morning
(run top-5) had a die of 832.0 x 210.1 um; the floorplan of the final layout is 832.0 x 258.1 um, and the
south band below the lanes is now about 120 um high against the plan's 75 um. The outlines are not frozen
yet, so this stays a listed miss.

Rerun on the top's final layout of 13:53
----------------------------------------

The top's flow was run again after these runs, and its final files were rewritten at 13:53 UTC (top
``final.v`` bbbe026fcc0d, ``final.def`` ed13c2e2730a, ``final_slow.spef`` f43fe3fb92d2); the lane's files
were unchanged. Both scripts were run again on them.

============================================= ===================== =====================
Figure                                        13:09 layout          13:53 layout
============================================= ===================== =====================
top SLVT share (own cells)                    10.1% of 125,044      7.4% of 123,050
overall SLVT share                            6.4%                  5.5%
top die                                       832.0 x 258.1 um      832.0 x 258.1 um
top core utilization                          19.9%                 19.8%
channels between lanes                        10.10, 9.95, 9.95 um  10.10, 9.95, 9.95 um
top ``clk`` insertion delay, slow (ps)        37.6 to 709.5, mean   268.2 to 682.7, mean
                                              635.9                 613.8
top ``clk`` skew, setup and hold, slow (ps)   689.5 and -637.9      421.6 and -383.8
top ``clk`` insertion delay, fast (ps)        21.2 to 413.4, mean   168.2 to 405.1, mean
                                              372.2                 368.5
top ``clk`` skew, setup and hold, fast (ps)   415.9 and -377.3      252.9 and -219.6
``clk`` at the lanes' clock pins, slow (ps)   336.4 to 418.5        327.6 to 389.5
============================================= ===================== =====================

In the later layout the root gates' enable flip-flops take their clock about 230 ps later (268.2 ps at the
earliest), which halves the skew that the timer reports. ``make slvt`` passes, and ``make measure`` failed
on the top die alone.

The plan has since fixed both outlines at RTL freeze from these layouts (its section Outlines at RTL freeze:
lane core 197.3 x 131.5 um, top 832.0 x 258.1 um), so the script now holds each outline to the fixed one
within 0.1 um in place of the first estimate of 720 x 190 um. On the 13:53 layout ``make measure`` then
passes, with the lane's core and the top's die both on their fixed outlines.

Bad inputs
----------

==================================================== ==================================================
Input                                                Outcome
==================================================== ==================================================
``make slvt`` before the top's final netlist existed ``slvt: no netlist build/top/final.v``, exit 2
the lane's netlist given as the top's                ``slvt: the top netlist holds 0 lanes, not 4``,
                                                     exit 1
the top's placed DEF (no clock tree), wires          ``top clock tree (slow): none``, 0 tree cells and a
estimated from the placement                         clock net with 4,981 register loads, exit 1
the lane's DEF given as the top's                    the timer stops on the lane's SRAMs, which the
                                                     top's LEF lacks (ODB-0421), exit 1
==================================================== ==================================================

A missing input, a timer session that ends without its closing line, a figure that the session does not
print, or more than 1,000 nets without parasitics also fail.

Not run
-------

Macro orientation, keep-outs and scan chains are held by the floorplan check in CI and were not measured
again here. The typical corner was not measured.
