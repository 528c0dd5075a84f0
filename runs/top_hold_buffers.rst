Top: hold buffers by class of path, and the repair at their causes
====================================================================

The routed top of run top-15 held 26,460 hold buffers (instances named ``hold*``; 25,260 of them the kit's
``HB*xp67`` delay cells), against about 1,400 in a lane with the same margins. The top's own cells grew from
74,921 synthesized to 122,237 in the final netlist. This record counts those buffers by class of path, names
the causes, and gives the figures of runs top-16, which repaired them at the causes, and top-17, the same
layout with one port buffer put back in the ECO (below).

Method
------

``make clock-classes`` (``scripts/clock_classes.tcl``, on ``build/top/13_final.odb`` unless ``CLASSES_DB``
names another database) reads the database in the flow's timer with placement estimates and:

- groups the clock sinks by the top clock gate nearest the clock port (the lanes' clock pins, with the lanes'
  own insertion delay from their timing views, and the SRAMs' clock pins apart), and gives each group's clock
  arrival, late at the slow corner and early at the fast corner;
- follows each hold buffer back to its start points and on to its end points, through buffers and up to four
  levels of logic, and counts the buffers by class of path (start group to end group);
- takes every hold buffer out and reads the hold slack before repair at the end pins of each class, and the
  number of register data pins below each hold slack from 0 to 12 ps, which is what a repair margin of that
  size buffers.

The arrivals below were read a second time with the final SPEF files of each run (``CLASSES_SPEF_SLOW`` and
``CLASSES_SPEF_FAST``); the slacks before repair rest on placement estimates, since the buffers come out.
The classes are summed here into seven kinds; the full lists are in ``build/metrics/clock_classes.txt``.

Top-15: where the buffers were
------------------------------

.. list-table:: Hold buffers of top-15 by kind of path
   :header-rows: 1

   * - Kind of path
     - Buffers
   * - register to register, two gated branches
     - 10,607
   * - input port to register
     - 7,383
   * - register to register, one branch (mostly scan shift links)
     - 6,642
   * - mixed starts, or more than four levels of logic
     - 704
   * - register to SRAM pin
     - 591
   * - lane pin to or from register
     - 318
   * - register to output port
     - 215

Worst hold slack before repair of the largest classes: input ports into the ingress streams -67.6 to -73.5
ps and into the refill unit -82.2 ps; ingress stream to crossbar -5.4 to -10.5 ps; within one ingress
stream's gates -34.3 ps; the write buffers' own links -4.2 and +2.8 ps; refill registers to the staging
SRAM -26.3 ps.

By stage, the repairs of top-15 inserted 16,083 buffers after the tree, 8,341 on the global routes and 1,854
in the ECO. With the hold buffers taken out, 4,683 register data pins had a negative hold slack: 2,753 data
inputs (``D``) and 1,767 scan inputs (``SI``), the rest SRAM pins. Below 12 ps, the margin that the repair
after the tree and on the global routes kept, lay 13,095 pins.

Causes
------

1. The repair margin. The constraints hold the specification's hold uncertainty of 8 ps; the flow's repairs
   kept 12 ps more. A link from one register to the next with no logic between meets hold by the register's
   clock-to-output less its hold time and the uncertainty, 3 to 5 ps at the fast corner, so every such link
   got a buffer. The top has many: its pipeline stages of four 256-bit streams, the crossbar's held beats and
   the write buffers, and every scan shift link. The flow's timer and sign-off both credit the clock path
   that launch and capture share, and they agreed within 0.2 ps on the routed top (top-15: hold +10.1 ps in
   the flow and +9.9 ps in sign-off at the fast corner), so the 12 ps asked more than the specification.
2. The scan stitch. The core chains were stitched by location alone. The top's gated branches overlap on
   the die (the four ingress streams, the crossbar and the slot allocator share the band's middle), so most
   shift links joined two registers on different gated branches. Such a link sees the on-chip variation (5%
   early and late) of both branches below the point where they part, 200 to 300 ps of tree each, and that
   took 1,767 scan inputs below zero.
3. The input budgets. An input's earliest arrival counts from the clock of a register at the mean clock
   arrival (the sign-off convention for port budgets), taken early, while the capturing register's clock is
   taken late. With 5% derates on both and about 675 ps of clock insertion at the slow corner, the check
   asks about 68 ps more than the path's own delay, and an input that enters one register through a buffer
   misses by 60 to 80 ps. This follows from the specification's budgets and derates.
4. The insertion delay itself: 658 to 703 ps at the slow corner. It is set by the lanes: a lane's registers
   sit 262 ps behind its clock pin, and lane 0's pin lies about 530 um from the top's clock pin. The tree builder
   balances every branch to the lanes' registers.

Trials
------

Each trial ran from the placement of top-15 to the clock tree or global route in a build folder of its own;
only the last reached the flow.

.. list-table:: Trials on the clock tree and the repair
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ht-1
     - tree buffers every 150 um in place of 50
     - 15 levels in place of 23, latency 298 to 582 ps; still 14,691 hold buffers after the tree
   * - ht-2
     - the lanes' clock pins taken off the tree
     - registers at 349 to 362 ps (the lanes set the insertion delay); 13,410 hold buffers, most on the now
       late lanes' inputs
   * - ht-3
     - branch-ordered stitch, 150 um, margin 2 ps
     - 4,904 after the tree, but the 150 um trunks skewed the fast corner on the global routes (hold -12.2
       ps) and the repair added 8,587 more; setup -75.4 ps after repair
   * - ht-4
     - ht-3 with the root gates' enable flops on the register tree
     - setup at the tree from -114.5 to +0.2 ps; still 13,439 buffers with the 150 um trunks
   * - ht-5
     - branch-ordered stitch, 50 um, margin 2 ps
     - 9,151 buffers to global route; setup -43.6 ps after repair on the root gates' enable paths
   * - ht-6
     - ht-5 with the enable flops on the register tree
     - 10,318 buffers to global route, setup +12.3 ps after repair: taken into the flow as top-16

Two trials changed nothing: a tree without the four-drive buffer and with clusters of 32 (18 levels,
14,846 buffers), and letting the tree builder copy clock gates (the same tree as ht-1).

The enable flops of the eight root gates had been clocked beside their gates, ahead of the tree. With the
gates reached 240 ps into the tree, the logic that feeds those flops from the lanes' status outputs (383 ps of
the lane's clock-to-output and 470 ps of wire and logic) missed setup by 91 ps at global route. On the
register tree the flops launch with the other registers, and the gate's latch holds the enable steady while
the clock is high; sign-off's gating checks judge it.

Top-16 and top-17: the fix
--------------------------

Commit 7374a84:

- ``flow/scan_stitch_top.tcl`` orders the core flops branch by branch of the gated clock (52 branches),
  each branch by location, and cuts the list into the four chains of 5,194 flops. A chain now crosses from
  one branch to another only where a branch ends.
- ``flow/cts_top.tcl`` leaves the root gates' enable flops on the register tree.
- ``flow/hold_margin_top.tcl`` sets the top's hold margin to 2 ps after the tree, on the global routes and in
  the ECO (the lane keeps 12 ps, and its database is unchanged). The ECO's own input margin of 12 ps, which
  flat timing needs, stays.
- The tree keeps its buffers every 50 um: at 150 um the trunks' wire skewed the fast corner once routed.

Sign-off's electrical check on top-16 (run top-16-check, ``--only slack,electrical,clocks``) found the
input ``axw0_wready`` meeting logic with no buffer: the repair on the global routes had rebuilt the logic
behind its buffer (a hold buffer put in front of it after the tree) and taken both. Commit aa840c7 puts a
buffer back, ahead of the ECO's repair, at every input that meets anything but a buffer and every output
driven by anything but a buffer or a tie cell (``before_eco_repair`` in ``flow/eco_top.tcl``). Top-17 is
top-16 with that ECO: one port mended, the same slacks, and 13 more hold buffers from the ECO's repair.

.. list-table:: Hold buffers of top-17 by kind of path
   :header-rows: 1

   * - Kind of path
     - Top-15
     - Top-17
   * - register to register, two gated branches
     - 10,607
     - 2,433
   * - input port to register
     - 7,383
     - 6,985
   * - register to register, one branch
     - 6,642
     - 971
   * - register to SRAM pin
     - 591
     - 468
   * - lane pin to or from register
     - 318
     - 142
   * - mixed starts, or more than four levels of logic
     - 704
     - 113
   * - register to output port
     - 215
     - 68
   * - all
     - 26,460
     - 11,180

Worst hold slack before repair of the largest classes of top-17: input ports into the ingress streams -68.6
to -71.1 ps and into the refill unit -79.6 ps; ingress stream to crossbar -1.7 to -3.1 ps (+0.5 for one
stream); within one ingress stream's gates -1.2 to +11.7 ps; refill registers to the staging SRAM -15.4 ps.

By stage, top-17 inserted 5,702 hold buffers after the tree, 4,616 on the global routes and 844 in the ECO.
With the hold buffers taken out, 3,071 register data pins have a negative hold slack (2,899 data inputs, 2
scan inputs and 170 SRAM pins), and 4,438 lie below 12 ps.

Classes that keep their buffers:

- Input ports, 6,985 buffers (62%): about 2,200 inputs each need 60 to 80 ps, which is 5% of the clock
  insertion twice over, as cause 3 says. The kit's delay cells give 10 to 30 ps each at the fast corner, so
  two to four stand on each input. Only a shorter insertion delay would cut them, and the lanes set it.
- Ingress to crossbar, about 2,400 buffers: 1,300 links with no logic from the four streams' last stages
  into the crossbar's held beats, on different gated branches, at -3 ps before repair.
- SRAM pins, 468 buffers: the SRAM model asks up to 50 ps of hold at its inputs.

.. list-table:: Top-15 against top-17
   :header-rows: 1

   * - Figure
     - Top-15
     - Top-17
   * - hold buffers (``hold*``)
     - 26,460
     - 11,180
   * - top's own cells in the final netlist (without lanes, SRAMs, taps, fill and decoupling cells)
     - 122,237
     - 109,980
   * - register clock arrival, slow corner, late (ps)
     - 658 to 703
     - 650 to 688
   * - register clock arrival, fast corner, early (ps)
     - 339 to 367
     - 340 to 359
   * - lanes' registers (pin and the lane's own insertion), slow / fast (ps)
     - 654 to 661 / 335 to 342
     - 641 to 651 / 335 to 336
   * - flow setup WNS, slow corner, final (ps)
     - +0.4
     - +14.0
   * - flow hold WNS, fast corner, final (ps)
     - +10.1
     - +4.1
   * - flat timing (own script), setup / hold (ps)
     - +17.5 / +3.7
     - +8.9 / +4.1 (on top-16, ``make flat-timing``)
   * - routed: router markers, antenna faults
     - 0, 0
     - 0, 0
   * - full-load power, all (``make power``, typical corner: estimates)
     - 257.7 mW
     - 260.2 mW
   * - the top's hold buffers at full load (same run)
     - 1.790 mW, 3.8% of the top's 47.3 mW of standard-cell power
     - 0.888 mW, 1.8% of the top's 50.1 mW
   * - clock ahead of the root gates at idle (same run)
     - 0.46 mW
     - 0.54 mW, 53 buffers from clk to the gates against 50

The power figures of top-15 are those of ``runs/power_second.rst``; those of top-17 come from ``make power``
on its final netlists (the same bytes as release 1.0's, ``runs/release_1_0.rst``).

Release 1.1: the trunk and one repair on the global routes
------------------------------------------------------------

With the clock trunk of ``runs/top_clock_trunk.rst`` the registers of both levels are clocked about 475
ps after ``clk`` at SS in place of 650 to 688 ps, and the top's own tree hangs from the trunk's root, so
its gated branches are balanced by one tree. That alone took the buffers only from 11,180 to 12,017 (run
top-20), because the repair still ran at three stages on three sets of parasitics, and the ECO still kept
its input margin of 12 ps for flat timing. Run top-21 repairs hold first on the global routes and drops the
ECO's input margin (flat timing then passes with +7.2 ps of hold): 7,364 buffers, 277 beside the setup
repair after the tree, 5,809 on the global routes and 1,278 in the ECO. Two further trials are in
``runs/top_clock_trunk.rst``: barring the smallest delay cell (11,940) and a buffer of their own for the
ingress streams' and crossbar's gates (12,580). Neither was taken.

.. list-table:: Hold buffers by kind of path, release 1.0 against release 1.1 (``make clock-classes``)
   :header-rows: 1

   * - Kind of path
     - Top-17
     - Top-21
   * - input port to register (with the ingress skid registers that share the input's path)
     - 6,985
     - 5,469
   * - register to register, two gated branches
     - 2,433
     - 1,563
   * - register to register, one branch
     - 971
     - 252
   * - register to SRAM pin
     - 468
     - 0
   * - lane pin to or from register
     - 142
     - 22
   * - mixed starts, or more than four levels of logic
     - 113
     - 58
   * - register to output port
     - 68
     - 0
   * - all
     - 11,180
     - 7,364

Worst hold slack before repair of the largest classes of top-21: input ports into the ingress streams
-45.3 to -54.9 ps and into the refill unit -37.3 ps; ingress stream to crossbar -5.9 to -7.8 ps. The
inputs ask 10% of the insertion, about 48 ps at 475 ps, against 68 ps at 675 ps before. The ingress links
into the crossbar part at the root of the top's tree, since the tree builder hangs the streams' gates and
the crossbar's gate under different buffers, and those 1,300 links keep 1,563 buffers.

Run top-25, the layout now taken, is top-21 with a setup margin of 25 ps in the ECO: 7,368 hold buffers,
4 more than top-21. Run top-24 had put the ECO's input margin of 12 ps back and took 9,086; sign-off read
the same as without it (``runs/top_clock_trunk.rst``).

The target of at most 7,000 hold buffers is missed by 368 after three attempts (top-21, top-22, top-23),
and the count stays on the open list (``signoff/pending``) with its cause: the input budgets of the
specification and the depth of the top's own tree.
