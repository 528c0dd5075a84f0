Top: the clock trunk, and the hold buffers that it saves
========================================================

In release 1.0 the top's registers were clocked 650 to 688 ps after ``clk`` at SS (sign-off's clocks
check: 627 ps at the port registers), because the tree builder reached the lanes' clock pins through 23
levels of buffers set every 50 um (379 to 389 ps) and the lanes' own trees add 262 ps. This record covers
the trunk of `Valaam-RSP plan`_, section Clock distribution, from its first run to the layout that release
1.1 is to take, and the hold repair that followed.

Every run started from the placed top of release 1.0 (``build/top/8_export.odb``, the same bytes) and the
routed lane of run lane-8b, in the work tree. Arrivals are late at SS and early at FF. Those marked
"routed" come from ``flow/trunk_report.tcl`` on the final database with the final SPEF files, and the
port registers are the 3,777 registers next to the ``ing_``, ``axr_`` and ``axw`` ports, whose mean
arrival is what sign-off's clocks check gives as the latency. Figures at the tree rest on placement
estimates, which price the trunk's wide wires as wires of the layers' own width and so read the lanes
about 70 ps late.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Structure
     - Result
   * - tk-1
     - H-tree to four taps; each tap's net carries its lane's gate and the top's loads of its quarter; the
       tree builder builds the four tap nets and every gate's net in one call
     - at the tree: lanes' registers 595 ps, the top's 619 to 1,005 ps, setup -195 ps after repair. The
       builder counts the tree behind a gate only when that tree already stands, so every gated branch
       came 150 to 300 ps late
   * - tk-2
     - tk-1, with the gates' nets built first, deepest first, then the taps
     - at the tree: the top's registers 623 to 722 ps; the builder put 60 to 100 ps of buffers ahead of
       the lanes' gates to match them, lanes' registers 596 to 638 ps
   * - tk-3
     - tk-2 with the top's tree buffers 100 um apart
     - at the tree: the top's registers 626 to 754 ps
   * - top-18
     - the lanes' gates on a buffer of their own at each tap, off the tree builder's nets; the top's
       loads on four quarter taps
     - routed: taps 205 to 211 ps, lanes' registers 502 to 506 ps, the top's 420 to 585 ps (mean 513),
       port registers 545.5 ps; 14,182 hold buffers, since each tap was balanced on its own
   * - tk-4
     - one head for all of the top's loads, the gates' nets built first
     - at the tree: the top's registers 520 to 616 ps, 96 ps apart
   * - top-19
     - one head on the root's net; the tree builder builds the whole of the top's tree from the pin,
       through the trunk, whose cells and nets are held
     - routed: lanes' registers 473 to 475 ps, the top's 496 to 544 ps (mean 518), port registers 516.7
       ps; 12,370 hold buffers. The builder had put a root buffer of its own ahead of the trunk (25 ps);
       holding the pin's net stopped that
   * - top-20
     - top-19, with the builder's root buffer joined to the trunk's root net in place of the head, which
       it doubled (41 ps at SS)
     - routed: lanes' registers 488 to 494 ps, the top's 456 to 507 ps (mean 480), port registers 479.7
       ps; 12,017 hold buffers
   * - tk-5
     - top-20 with the top's tree buffers 50 um apart
     - at the tree: the top's registers 583 to 606 ps, 45 ps after the lanes; setup -310 ps at the end
       of the flow. Not taken
   * - lt-1
     - the lane's tree with buffers 100 um apart (lane only)
     - the lane's insertion 233 ps at SS and 113 ps at FF, against 262 and 134; with it the top's tree
       stayed at its own depth, 25 ps after the lanes. Not taken: the lane keeps its tree and its
       release 1.0 sign-off

The top's deepest branches, an ingress stream's registers behind two clock gates, take about 430 ps at SS
below the root's net, and they set the latency of both levels. The lanes are no longer the limit.

Hold repair
-----------

With the trunk of top-20 the hold buffers did not fall (12,017), although the insertion did. The top's
classes of path (``make clock-classes`` on the final database) showed two causes:

1. Hold was repaired at three stages: 5,523 buffers after the tree on placement estimates, 5,052 on the
   global routes and 1,444 in the ECO. Each stage found the same ends moved by its own parasitics and put
   cells in front of the last stage's, mostly the smallest delay cell.
2. The ECO took every input's earliest arrival 12 ps earlier, a margin kept for flat timing while the lanes'
   registers were clocked before the top's and pulled the mean arrival of the flat run forward (release
   1.0). With the trunk the lanes are no earlier than the top's registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
   * - top-21
     - hold repaired first on the global routes (``repair_hold_after_tree 0``), the ECO's input margin
       dropped
     - 7,364 (277 beside the setup repair after the tree, 5,809 on the global routes, 1,278 in the ECO)
   * - top-22
     - top-21 with the smallest delay cell barred from the top's repairs
     - 11,940: the repair took BUFx2 (3,002) and HB2xp67 (5,583) in its place. Not taken
   * - top-23
     - top-21 with a buffer of its own on the root's tree for the four ingress streams' gates and the
       crossbar's gate, whose 1,300 links with no logic between took 1,557 buffers
     - 12,580: the builder balanced that buffer as a sink and the top came 28 ps after the lanes, so the
       inputs asked more. Not taken

Flat timing on top-21 (``make flat-timing``) passes with setup +16.3 ps and hold +7.2 ps, so flat timing
no longer needs the ECO's input margin.

The first clean run, and what sign-off reads on the trunk
----------------------------------------------------------

Run release-3 cloned commit ``1f81d4f`` (top-21) and ran ``make signoff SIGNOFF_RECORD=--record`` from 22:11
UTC. It rebuilt both levels byte for byte (lane ``fd7943cbfbb8``, top ``e5d01d474d14``), the lane's whole
sign-off run ended ``SIGNOFF PASS rsp_lane: 27 passed`` with release 1.0's figures, and ``make handoff
HANDOFF_RUN=release-3 HANDOFF_RELEASE=1.1`` wrote 24 files (1,047.6 MB) with every view and SDC check
passing. The top's run failed its slack check at 22:55 UTC, and the run was stopped at 23:08 with size,
design, structure, bench, placement, crossings, equiv, coverage, rtl, gatesim, grid, parasitics,
electrical, corners, macros, power, mutants, lvs and ir passed (IR drop 1.02%) and routing, drc, clocks,
sdc, constrained, exceptions, levels and goals not yet reported::

    FAIL  slack        34 of 36 items passed, 555 s
            fail hold/func/FF: -0.005077 ns (at least 0), scan_in[6] to u_lane0/scan_in[1]; 1 of 43913 endpoints miss
            fail hold/shift/FF: -0.005077 ns (at least 0), scan_in[6] to u_lane0/scan_in[1]; 1 of 43910 endpoints miss

Its setup at SS was +15.3 ps, on ``axr_rvalid`` into ``u_refill.return_data[160]``, where the flow read
+17.5 ps. The failing path is a scan input that enters a lane through one buffer. Sign-off clocks
``u_lane0/clk`` at 197.9 ps at FF, where the flow clocks it at 138.9 ps, and the difference lies on the
trunk's nets alone: sign-off's parasitics give ``clock_trunk_west_net`` 2,791 ohm and 34.5 fF, against 757
ohm and 56.5 fF in the flow's SPEF, which is what 209 um of the layers' own 0.032 um width and of the
trunk's 0.16 um width give. The GDS holds the trunk at 0.16 um on M6 and M7, and sign-off's database keeps
the net's rule, so its extraction takes the drawn wires at the layers' own width. The lanes, behind three
such nets, are then clocked 59 ps late against the top's registers, behind one.

Run top-24 put the ECO's input margin of 12 ps back, on the scan inputs too. Its whole sign-off run
(stopped at 23:38 after its slack check) failed the same path by 6.6 ps, since the flow reads it at +46.4
ps and repairs nothing there, and the margin cost 1,718 hold buffers (9,086). Run top-25 drops the margin
again and keeps the setup margin of 25 ps in the ECO that the setup of +15.3 ps asked for: 7,368 hold
buffers, setup +26.2 ps and hold +7.2 ps in the flow. The two hold items stand pending as a fault of the
sign-off extraction (``signoff/pending``), with the flow's timer and ``make flat-timing`` in their place.

The whole sign-off run of top-25 in the work tree (top-signoff-9, commit ``9571059``, 12 threads, 23:38 to
00:30 UTC) ends::

    SIGNOFF OPEN rsp_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  slack        34 of 36 items passed, 691 s
            fail hold/func/FF: -0.00661 ns (at least 0), scan_in[6] to u_lane0/scan_in[1]; 2 of 43913 endpoints miss
    PASS  clocks       port_skew/func/SS/clk 0.027323 ns (at most 0.04545), mean 0.443

Its setup at SS is +25.3 ps, on the same input path as before, and its hold at FF, beside the two scan
inputs into lane 0, +6.9 ps (``u_slot_alloc.busy_zero[3]`` to ``busy_count[1006]``). The port registers'
mean clock arrival is 443 ps at SS and 272 ps at FF (627 and 377 ps in release 1.0), the IR drop 1.02% and
1.00%, and drc, lvs and routing pass.

.. list-table:: Release 1.0 against top-25 (routed, flow's extraction)
   :header-rows: 1

   * - Figure
     - top-17 (release 1.0)
     - top-25
   * - lanes' clock pins, SS / FF (ps)
     - 379 to 389 / about 201
     - 213 to 220 / 120 to 124
   * - lanes' registers, SS / FF (ps)
     - 641 to 651 / 335 to 336
     - 475 to 482 / 254 to 258
   * - the top's registers, SS / FF (ps)
     - 650 to 688 / 340 to 359
     - 454 to 502 / 237 to 264
   * - port registers, mean at SS (ps)
     - 627 (sign-off)
     - 443 (sign-off), 475.1 by the flow's count
   * - hold buffers
     - 11,180
     - 7,368
   * - flow's final setup at SS / hold at FF (ps)
     - +14.0 / +4.1
     - +26.2 / +7.2
   * - staging SRAM's data pins, hold at FF (ps)
     - +1.5 (sign-off)
     - +17.9
   * - cells of the top's final database, flow's count without fill
     - 118,783
     - 115,836

Top-25 has the tree of top-21; only its ECO differs, so its clock figures are the same.
The hold buffers of top-21 by class are in ``runs/top_hold_buffers.rst``; top-25 has 4 more, from its ECO.
They stand mostly on inputs (about 5,500): an input's earliest arrival counts from the mean clock arrival
taken early, against its register taken late, which at 475 ps asks about 48 ps on every input, and the kit's
delay cells give 12 to 41 ps each at FF. The target of at most 7,000 is missed by 368 after three attempts
and stays open.

.. _Valaam-RSP plan: ../doc/plan.rst
