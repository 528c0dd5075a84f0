Power by state, clock ahead of the root gates and hold buffers
==============================================================

``make power`` now gives, for each of the three states, the standard-cell and SRAM power apart, the power
of the clock network with its share of the state's total, and the ratios against full load that the
specification's two limits are stated in. It also gives the clock power ahead of the root clock gates and
the power of the top's hold buffers. The checks and their verdicts are those of the first run
(``runs/power_first.rst``), and so are the bench windows, the activity and the timer's session.

Method
------

The clock network is the timer's clock group: the buffers, inverters and gates of every clock tree, with
the wires that they drive. The registers' own clock pins count as sequential power, and the SRAMs' as
macro power.

The root gates are found by a query in the timer's session (``scripts/power.tcl``). A root gate is a clock
gate whose enable comes, through buffers and inverters only, from a register of ``u_clock_ctrl``. The query
then walks back from each root gate's clock pin to the ``clk`` port and lists the buffers and inverters on
the way. The clock ahead of the root gates is the power of those cells and of the root gates, counted
whole, and of the ``clk`` port's own net. No cell drives that net, so the timer leaves it out, and the
script counts it as C V\ :sup:`2` f from its extracted capacitance (7.29 fF), the typical library's 0.70 V
and the 1.1 GHz clock. A buffer on the way to a root gate also drives the branches that leave it toward
other sinks, and its power counts whole.

The hold buffers are the top's cells whose names begin with ``hold`` and the delay cells ``HB*xp67``,
counted once each.

Every figure is printed with the letters of what it rests on: T for the typical corner, S for the SRAMs'
typical-only views and D for the top's 227,059 decoupling cells (``DECAP*``), which have no Liberty view,
so their leakage is not counted. Every figure is an estimate. The summary names the netlists and
parasitics with their dates and hashes, and ``summary.txt`` and ``summary.json`` in the output folder
hold the same figures.

The script stops with a message, and prints no figure, where the timer's design report lacks a group,
where the structure report that the query writes is missing, cut short or has a line that the script
cannot read, where the query finds no root gate, and where a cell that it names is missing from the power
report. ``make power-bad`` puts seven bad reports in place of a finished run's (``tests/cases/power``), and
each stopped the script with its own message. Checked: all seven failed as they must.

Inputs
------

The final files of runs top-15 and lane-8b, copied unchanged into a build folder of their own:

=================================== ===================== ==============
File                                Written (UTC)         sha256 (first)
=================================== ===================== ==============
top ``final.v``                     2026-12-21 05:30      23a0ab9f77ad
lane ``final.v``                    2026-12-20 17:37      fd7943cbfbb8
top ``final_slow.spef``             2026-12-21 05:30      8ff19e38fa16
lane ``final_slow.spef``            2026-12-20 17:37      c014401af661
=================================== ===================== ==============

The run was ``make power CPUS=12-14 THREADS=3``, with two of the three cores busy with other work. The
gate-level bench was copied from the last run's build folder, and the script's stamp found it up to date,
since the netlists without their physical cells, the bench and the cell models are the same. The three states
took 10.5 minutes. The figures that the script gave before are the same, to the last digit printed, as in the
run that ``runs/own_scripts_fourth.rst`` records. ``make power-bad`` then ran on this run's reports in 35
seconds.

Power by state
--------------

======================= ========== ========== ==========
Figure                  Full load  One lane   Idle
======================= ========== ========== ==========
bench window (ns)       1,220 to   1,220 to   1,007 to
                        3,038      3,037      3,737
standard cells (mW)     177.683    55.211     1.385
SRAMs (mW)              80.042     22.252     2.965
total (mW)              257.725    77.463     4.350
clock network (mW)      40.863     13.980     0.953
clock network share     15.9%      18.0%      21.9%
cells against full load 100%       31.1%      0.8%
total against full load 100%       30.1%      1.7%
======================= ========== ========== ==========

The standard cells rest on T and D, the SRAMs on T and S, the clock network on T alone, and the totals,
shares and total ratios on all three.

=================================================== ============== ====== =======
Limit                                               Figure         Limit  Verdict
=================================================== ============== ====== =======
idle standard-cell power against full load's        0.8%           15%    pass
SRAM enable pins active at idle                     0 of 27        none   pass
one-lane total power against full load's            30.1%          45%    pass
=================================================== ============== ====== =======

Clock ahead of the root gates
-----------------------------

The query found the eight root gates of the plan: ``g_lane_gate[0]`` to ``[3]``, ``g_write_gate[0]`` and
``[1]``, ``u_crossbar_gate`` and ``u_refill_gate`` of ``u_clock_ctrl``, each enabled from its own register
(``lane_enable``, ``write_enable``, ``crossbar_enable``, ``refill_enable``) and each clocked from the
``clk`` port. Between the port and their clock pins stand 50 buffers, 10 in front of each lane's gate and
14 or 15 in front of the others. The rest of the ungated ``clk`` tree has 115 buffers, toward the leaf
gates of the ingress streams, the directory and its banks, the slot allocator and the APB bank's core
side, and toward 37 registers on the free-running clock.

================================== ========== ========== ==========
Figure (uW)                        Full load  One lane   Idle
================================== ========== ========== ==========
``clk`` port's net                 3.9        3.9        3.9
50 buffers to the root gates       452.5      452.5      452.5
8 root gates                       18.2       9.3        3.0
clock ahead of the root gates      474.6      465.8      459.4
share of the standard-cell power   0.3%       0.8%       33.1%
share of the total power           0.2%       0.6%       10.6%
rest of the ungated ``clk`` tree   467.8      467.8      467.8
================================== ========== ========== ==========

The shares count the port's net into the state's power. The powers rest on T alone, the shares of the
standard-cell power on T and D, and those of the total on T, S and D.

At idle the clock from ``clk`` to the root gates draws 459.4 uW, a third of the idle standard-cell power,
and with the rest of the ungated tree 0.93 of the 1.39 mW. The root gates stand toward their sinks, not
beside the ``clk`` entry as the plan lays out, so these 50 buffers run at idle. The 459.4 uW is the most
that this costs: gates beside the entry would still need a clock, and so would the ungated branches that
share the upper levels of this tree, which the script does not estimate. Even as a whole it leaves the
idle standard cells at 0.8% of full load's, against the limit of 15%.

Hold buffers of the top
-----------------------

The top has 26,731 hold buffers among the 122,240 cells and SRAMs of its netlist without physical
cells: 26,460 named ``hold``, 25,260 delay cells ``HB*xp67``, 24,989 of them both. At full load they draw
1.790 mW (T), 3.8% of the top's standard-cell power of 47.344 mW (T, D) and 0.7% of the full-load total of
257.725 mW (T, S, D).

============ ======= ==========
Cell         Count   Power (uW)
============ ======= ==========
``HB1xp67``  18,390  1,173.6
``HB2xp67``  3,434   261.1
``HB3xp67``  2,861   236.1
``BUFx2``    1,236   69.9
``HB4xp67``  575     37.2
``BUFx4``    218     11.8
``BUFx6f``   7       0.3
``BUFx3``    10      0.2
============ ======= ==========

Not run
-------

The slow corner, the decoupling cells' leakage and glitches were not counted, and a second traffic
pattern was not run. No layout with the root gates beside the ``clk`` entry was built, so the saving that
it would bring is not measured.
