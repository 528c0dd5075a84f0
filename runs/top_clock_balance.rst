Clock balance between the top and its lanes after the RTL repairs
=================================================================

On top-31, the first layout of the repaired RTL, flat timing failed hold at the input ports into the ingress
streams (flat-6: -24.8 ps at SS, -15.8 ps at FF) while the top's own timing views passed. This record gives
the cause, the reads that found it, the three changes to the top's clock and ECO stages (commits ``2ab4787``
and ``37cb3a1``) and the runs top-32 to top-35 that tried them. Slacks are the flow's (the router's
extraction), at SS for setup and FF for hold, unless sign-off is named.

Cause
-----

The top's port budgets count from the mean clock arrival of the level's registers (the constraints' procedure
``at_mean_arrival``). In the top's own views that mean leaves the lanes out; in flat timing it takes in the
lanes' registers, about four times as many as the top's. On top-31, routed and extracted, the lanes'
registers stood at 442 to 446 ps at SS and the top's at a mean of 521.5 ps, so the flat mean fell toward the
lanes and the ingress registers, clocked with the top, missed hold by the difference.

The tree builder had balanced the top against lanes that it read about 75 ps late. Read back from the saved
trunk stage, the trunk's nets are priced as plain clock wires (lanes' clock pins 290.0 ps at SS), whatever
``set_wire_rc -clock`` says; only a non-default rule made in the same session prices them by its layers and
widths (the router's behaviour is in ``tools/README.rst``, section Log excerpts). Reads on top-31's saved
stages, one session each, lane 0's clock pin and the top's registers at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Estimate
     - Lane 0's pin
     - Top's registers (mean)
   * - tree stage, trunk rule as read back (the tree builder's view)
     - 290.0 ps
     - 549.0 ps
   * - tree stage, rule made in the session at 0.16 um (the routing rule)
     - 189.8 ps
     - 516.7 ps
   * - tree stage, rule made in the session at 0.12 um
     - 198.0 ps
     -
   * - tree stage, rule made in the session at 0.08 um
     - 215.5 ps
     -
   * - global routes, wire values (the repair's view on top-31)
     - 275.5 ps
     - 561.3 ps
   * - global routes, extraction rules
     - 203.2 ps
     - 517.8 ps
   * - routed and extracted (13_final)
     - 215.6 ps
     - 521.5 ps

Changes
-------

1. The tree stage of the top (``flow/cts_top.tcl``) gives the trunk's seven nets a rule made in the session,
   0.08 um wide on M6 and M7 at the routing rule's spacing, which reads the extracted trunk within 3 ps; the
   global route stage (``flow/global_route_top.tcl``) gives them back the routing rule ``clock_trunk``
   before routing, so the GDS keeps the 0.16 um wires.
2. The builder does not slow the lanes' branches, which the trunk holds, and builds the top's tree no
   shorter than its spread needs (top-32 below). After the tree, each lane's clock pin gets clock buffers
   (BUFx4, the tree's own cell) behind its root gate, one at a time, until its registers stand within half a
   buffer of the top's mean at SS: three a lane, about 26 ps each.
3. The top's global-route estimates use the extraction rules (``flow/global_route_top.tcl``), so the hold
   repair there reads the lanes and the top within 10 ps of extraction.

A fourth change followed the sign-off read of top-33. Sign-off's extraction gives the trunk's 0.16 um wires
about the resistance of the layers' default width: 2,800 ohm and 31.7 fF on the west net against 752 ohm and
50.4 fF in the router's extraction, while the GDS holds the wide wires. In sign-off's timing of top-33, lane
0's pin stood at 347.7 ps at SS and 242.0 ps at FF (flow 291.5 and 181.9 ps), and the top's registers at a
mean of 537.4 ps at SS, so relative to the top the lanes stood about 40 ps later than in the flow. Four scan
inputs into lanes 0 and 2 (``scan_in[5]``, ``[6]``, ``[8]``, ``[13]``) missed hold there, by up to 17.9 ps at
FF. The top's ECO (``flow/eco_top.tcl``) now times the wires of the trunk's six branch nets, which clock
only the lanes, 3.0 times on the late side: hold into the lanes and setup out of them are judged as sign-off
reads the lanes, setup into the lanes and hold out of them as the router's extraction does.

Runs
----

Each run starts from top-31's trunk stage (the placement and trunk are unchanged), on 14 threads.

.. list-table::
   :header-rows: 1
   :widths: 10 40 40

   * - Run
     - What
     - Result
   * - top-32
     - change 1 and 3
     - at the tree the lanes' registers 446.1 ps, the top's 524.3 ps: the builder kept the top's tree;
       12,968 hold buffers on the global routes; stopped in detailed route, not taken
   * - top-33
     - changes 1 to 3 (commit ``2ab4787``)
     - lanes 524.1 ps and top 524.3 ps at the tree, 514.4 and 518.6 ps on the global routes; setup +26.1 ps,
       hold +8.9 ps; flat timing passes (setup +25.5 ps, hold +8.9 ps at FF). Sign-off ``--only
       slack,electrical``: electrical passes, slack fails hold at FF on the four scan inputs above (setup
       +25.5 ps); not taken
   * - top-34
     - the ECO with all seven trunk nets derated 2.5 late and 2.26 early, as sign-off reads them
     - the ECO met hold, but setup fell to +2.7 ps in the router's extraction on the crossbar's held beats
       into lane 0 (the ECO's hold cells there were judged against lanes read late on both sides); not taken
   * - top-35
     - change 4, the six branch nets derated 3.0 late (commit ``37cb3a1``); taken
     - the ECO added 63 hold buffers; setup +30.9 ps, hold +8.9 ps; flat timing passes (flat-7: setup +30.4
       ps at SS, hold +8.9 ps at FF and +25.7 ps at SS); 12,178 hold buffers

Sign-off and own scripts
------------------------

Top-signoff-11, the whole sign-off of top-35 (commit ``37cb3a1`` with this record uncommitted, 10 threads,
1 h 52 min, ``--record``): ``SIGNOFF PASS rsp_top: 29 passed``. Setup +31.6 ps at SS (``rst_n`` through
the valids' gate to ``axw1_wvalid``), hold +7.9 ps at FF (``u_refill.return_data[33]`` into the staging
SRAM's data pin) and +25.3 ps at SS; the port registers' mean clock arrival 500.8 ps at SS, within 16.1
ps of it; IR drop 1.03% (VDD) and 1.01% (VSS); drc and lvs pass. Its figures are in ``runs/signoff.csv``.
The run's verdicts, from its log::

   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 62 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  structure    7 of 7 items passed, 80 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 196 s
   PASS  crossings    8 of 8 items passed, 284 s
   PASS  placement    4 of 4 items passed, 284 s
   PASS  coverage     7 of 7 items passed, 324 s
   PASS  equiv        6 of 6 items passed, 325 s
   PASS  rtl          6 of 6 items passed, 1130 s
   PASS  grid         7 of 7 items passed, 1303 s
   PASS  macros       15 of 15 items passed, 1404 s
   PASS  gatesim      24 of 24 items passed, 1485 s
   PASS  parasitics   3 of 3 items passed, 1609 s
   PASS  electrical   13 of 13 items passed, 1610 s
   PASS  slack        36 of 36 items passed, 1646 s
   PASS  corners      11 of 11 items passed, 1656 s
   PASS  power        4 of 4 items passed, 1756 s
   PASS  lvs          7 of 7 items passed, 3534 s
   PASS  mutants      2 of 2 items passed, 3566 s
   PASS  ir           2 of 2 items passed, 4282 s
   PASS  routing      6 of 6 items passed, 6256 s
   PASS  drc          3 of 3 items passed, 6692 s
   PASS  exceptions   3 of 3 items passed, 6704 s
   PASS  clocks       16 of 16 items passed, 6706 s
   PASS  constrained  19 of 19 items passed, 6707 s
   PASS  sdc          21 of 21 items passed, 6710 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bench, coverage, mutant and gate-level checks of this run read the bench before the three bench
commits that followed (``STATUS.IDLE`` polling in the ``ENABLE`` case, outputs only at a rising edge,
first beats on every stream with ``ENABLE`` at 0); its mutant draw left survivors 21 and 98 standing.

The function checks were run again on both levels with the bench as it stands (commit ``afd15ab``),
``signoff run --only lock,design,bench,coverage,mutants,gatesim`` in folders of their own:

- lane-function-1: all six pass; coverage 100% of lines and 99.7% of branches; mutants 28 of 30 and 16 of
  20, survivor 104 still standing;
- top-function-1: all six pass; coverage 99.8% of lines and 99.6% of branches; mutants 27 of 30 and 18 of
  20 (top-signoff-11: 26 and 17). Survivors 21 (write port 1's root gate clocked on the falling edge) and
  98 (a stream's ready held up with ``ENABLE`` at 0 on an idle stream) are caught; the five left are those
  of release 1.0's draw (``runs/mutants_second.rst``). The bench's twelve runs took 44 s there, beside
  sign-off's timing audits; the check notes a time over 40 s and passes.

Own scripts on the final netlists of lane-12 and top-35 (scripts-32, all pass): flat timing (flat-7: setup
+30.4 ps at SS, hold +8.9 ps at FF and +25.7 ps at SS, the lane boundary +30.4 ps into the lanes and +27.4
ps at FF out of them); ``measure``; ``slvt`` 6.0% (top 6.2%, lane 5.9%); scan shift of 4 lane and 21 top
chains; four-state reset on the RTL and the netlists; ``power``: full load 260.2 mW (80.0 mW in SRAMs),
clock network 42.02 mW at full load and 0.86 mW at idle, idle standard cells 0.8% and one lane 28.3% of
full load, the top's 12,414 hold-delay cells 0.97 mW.

``make handoff`` (handoff-35) wrote the 24 hand-off files from the work tree, the views check and the
hand-off SDC read-backs passing; its manifest names commit ``afd15ab`` and flags the tree as holding
changes.
