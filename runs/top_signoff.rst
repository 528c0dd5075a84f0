Top: sign-off
=============

The top of run top-12 (``runs/top_routing.rst``), on the lane of run lane-7, was signed off in two runs
beside each other: ``signoff run signoff/rsp_top.toml --record --only function,logic,timing,layout,project,lvs``
(run top-signoff-1, four cores) and ``--only drc`` (run top-signoff-drc, four cores), because the deck's
437 windows of the 832 x 258 um die take longer than the rest. The lane's whole run (lane-signoff-2 in
``runs/lane_signoff.rst``) ended ``SIGNOFF FAIL``, which the top's levels check reads.

Before them, a timing preview of run top-10 (``--only slack,electrical,clocks``, 62 minutes) found the enable
flop's clock-pin slew that run top-12 cures, and setup at -2.9 ps on ``axw1_awready``.

Results
-------

=========== ======= ==============================================================================================
Check       Verdict Item or figure
=========== ======= ==============================================================================================
size        FAIL    ``cells: 74921 cells (at most 48000), buffers and ties aside; 32000 planned``
structure   FAIL    ``constant_output: 47 constant outputs`` (``axr_arburst``, ``axr_arlen`` and more) and
                    ``unread_input: 10 unread inputs`` (``apb_paddr[1:0]``, ``axw0_bid`` and more)
mutants     FAIL    ``pending/all: nothing fails under the pending row rsp_top:mutants:all: remove the row``
equiv       PASS
rtl         PASS
coverage    PASS    2 of 1,052 points left out in ``rsp_apb_regs``, by the configuration's reason
bench       PASS
gatesim     PASS
placement   PASS
grid        PASS
power       PASS    each lane counts with the 51.54 mW of its own run
lvs         PASS    SRAMs as black boxes, each lane from its own GDS
macros      PASS
crossings   FAIL    ``unlisted/func: 1612 crossings with no [[crossing]] entry``: ``presetn`` and ``rst_n``
                    into their synchronizers, and the APB request and acknowledge handshake
drc         PASS    run top-signoff-drc, 143 minutes: ``the deck ran on 437 of the die's 2184 windows``, and
                    ``253093 markers lie in 15 rules that stock blocks break too, and are not judged``
ir          FAIL    ``drop/VDD: 5.9267 % (at most 2), 41.5 mV at u_lane1 (311.391, 189.087)`` and
                    ``drop/VSS: 6.4027 % (at most 2), 44.8 mV at u_lane3 (730.143, 188.703)``, at 249 mW
electrical  PASS    13 of 13 items: no clock pin over its slew limit now
parasitics  PASS
corners     PASS
slack       FAIL    ``setup/func/SS: -0.012881 ns (at least 0), u_reset_sync.u_core_sync.second_stage$_DFF_P_/QN to
                    u_clock_ctrl.lane_enable[3]$_SDFF_PP1_/D; 1 of 43919 endpoints miss``
=========== ======= ==============================================================================================

The checks clocks, routing, sdc, constrained, exceptions, levels and record had not reported when this
record was written, 2 hours 35 minutes into the run.

The timing reports of the same run (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``) hold one setup miss,
at the slow corner in functional mode, where the flow's extraction read +0.3 ps::

   Startpoint: u_reset_sync.u_core_sync.second_stage$_DFF_P_
   Endpoint: u_clock_ctrl.lane_enable[3]$_SDFF_PP1_
   -0.0129   slack (VIOLATED)

The worst hold slack is +7.1 ps at the fast corner and +28.1 ps at the slow corner. The enable flop of
lane 3's gate now stands beside that gate at x = 656 um, so the core reset's synchronizer at the middle of
the die reaches it over about 250 um of wire.

Causes
------

* The drop is the top's grid, not the lanes' own (each lane drops at most 0.44% alone): the M8 and M9 straps
  are 1.6 um wide at a 50 um pitch and are fed at the top's M9 pins, and the lanes' 206 mW reach them through
  0.544 um M7 straps. The plan sizes these straps from an IR run on the placed top, which had not been done.
* The size miss is the top's own logic, 4.7 times the plan's.
* The structure items are ports that the specification leaves constant or unread; they go under
  ``[[allow]]`` with the reason, or out of the interface.
* The crossings are those that the plan describes; they need their ``[[crossing]]`` entries.
* The mutants item is a row of the open items under which nothing fails any more.

Second run
----------

Run top-signoff-2 (``make signoff-top SIGNOFF_RECORD=--record``, four cores) is the whole run, drc
included, of the top of run top-13: the grid of ``runs/grid_sizing.rst`` with the bumps as feed points,
the ECO's 15 ps setup margin, the lane of run lane-8b, and the scripts of commit ``c8bb4bf``. The lane's
whole run lane-signoff-3 had ended ``SIGNOFF PASS`` before the top's power check read it. The ir check was
also run alone (``--only ir``, run top-ir-2) while the whole run's job queue was held by the deck's
windows, on the same files.

=========== ======= ==============================================================================================
Check       Verdict Item or figure
=========== ======= ==============================================================================================
size        OPEN    ``cells: 74921 cells (at most 48000), buffers and ties aside; 32000 planned``, under its
                    pending row
structure   PASS    47 constant outputs and 10 unread inputs, each listed under ``[[allow]]``
design      PASS
equiv       PASS
rtl         PASS
bench       PASS
coverage    PASS
gatesim     PASS
crossings   PASS    8 of 8 items
lvs         PASS    SRAMs as black boxes, each lane from its own GDS
placement   PASS
electrical  PASS
parasitics  PASS
slack       PASS    36 of 36 items: setup +13.6 ps (func, SS), hold +3.0 ps (FF) and +30.3 ps (SS)
corners     PASS
mutants     PASS
power       PASS    249 mW in the drop analysis, each lane at the 51.63 mW of its own run
drc         PASS    ``the deck ran on 437 of the die's 2184 windows``; ``720603 markers lie in 15 rules that
                    stock blocks break too, and are not judged``
ir          PASS    run top-ir-2: VDD 1.02% (7.16 mV at u_lane0), VSS 1.01% (7.05 mV at the directory's bank 1
                    SRAM), ``VDD at the 516 points of power.sources; VSS at the 496 points of power.sources``
=========== ======= ==============================================================================================

The checks grid, routing, macros, clocks, sdc, constrained, exceptions, levels and record, and the whole
run's own ir, had not reported when this record was written, 4 hours into the run. Its timing audit of
functional mode at the slow corner took 92 minutes, and that of shift mode at the slow corner was still
running. The verdict of the whole run is therefore not yet known, and ``runs/signoff.csv`` holds no row
of the top from it.

The setup miss of the first run is gone: the ECO's margin took the flow's worst slack from -8.5 ps after
routing to +1.7 ps, and sign-off reads +13.6 ps. The hold slack of +3.0 ps at the fast corner lies on the
AXI read data inputs, whose paths carry the hold buffers that the port budgets call for. The drop fell from
5.9% to 1.0% with real feed points in place of whole straps: each lane's current now reaches an M8 strap
within 3.1 um of its centre line and an M9 strap under a bump within 25 um.


Third run
---------

Run top-signoff-3 was the whole run of top-13 again (``make signoff-top SIGNOFF_RECORD=--record``, eight
cores), started beside the fourth run below. It passed lock, design, structure, bench, equiv, coverage, rtl,
gatesim, crossings, mutants, lvs, grid and placement, with size open, and was then killed by the kernel for
want of memory, 70 minutes in: its sign-off process held 14.5 GB, and the fourth run's as much. Two whole
runs of the top do not fit in 47 GB together; one does. It left no verdict and no record.

Fourth run
----------

Run top-signoff-4 (``make signoff-top CPUS=8-14 THREADS=7 SIGNOFF_RECORD=--record``) is the whole run of
top-14, the top of top-13 with the ECO's input hold margin (``runs/own_scripts_third.rst``), on the lane of
run lane-8b and its record lane-signoff-3.

=========== ======= ==============================================================================================
Check       Verdict Item or figure
=========== ======= ==============================================================================================
size        OPEN    ``cells: 74921 cells (at most 48000), buffers and ties aside; 32000 planned``, under its
                    pending row
design      PASS
structure   PASS    47 constant outputs and 10 unread inputs, each listed under ``[[allow]]``
bench       PASS
equiv       PASS    compared with ``scan_en`` = 0
coverage    PASS    9 of 1,052 points left out by the configuration's reasons
rtl         PASS
placement   PASS
gatesim     PASS
mutants     PASS    survivors 4, 9, 22, 25 (all) and 93, 103 (control) named in the log
lvs         PASS    SRAMs as black boxes, each lane from its own GDS
electrical  PASS
parasitics  PASS
slack       PASS    36 of 36 items: setup +12.1 ps (func, SS, ``axr_rdata[58]``), hold +9.9 ps (FF, both modes)
                    and +27.7 ps (SS)
corners     PASS
crossings   PASS
power       PASS    each lane at the 51.63 mW of its own run
drc         PASS    ``the deck ran on 437 of the die's 2184 windows``; ``720691 markers lie in 15 rules that
                    stock blocks break too, and are not judged``
=========== ======= ==============================================================================================

The checks grid, routing, macros, clocks, sdc, constrained, exceptions, levels, ir and record had not reported when this record was written, five hours into the
run. After the deck's windows ended, the run's steps on the top's database ran one at a time, each
waiting for the one before: the timing audit of functional mode at the slow corner from 02:04 to 03:38
UTC, ir's analysis of VDD from 03:38 to 03:48, and the timing audit of shift mode from 03:48, still running
at 04:55. ir's VDD log reads a worst drop of 7.16 mV, 1.02%, at 249 mW, as run top-ir-2 read on top-13;
VSS had not been analysed. The verdict of the whole run is therefore not known, and ``runs/signoff.csv``
holds no row of the top.

The database that sign-off reads for the top is 723 MB; 2.6 million of its instances are filler cells in
the top's empty rows. Each step that opens it holds about 4 GB (the audits) to 8 GB (ir), and the
sign-off process itself held 18 GB.

Against the second run on top-13, the ECO's input margin moved hold at the fast corner from +3.0 ps to
+9.9 ps and setup at the slow corner from +13.6 ps to +12.1 ps. Every check that reported in both runs
passes in both, with size open.

Run top-signoff-4 did not end: it stopped with the machine's other runs after its drc check, the last line
of its log, so it left no verdict and no record.

Fifth run
---------

Run top-signoff-5 (``make signoff-top CPUS=0-12 THREADS=13 SIGNOFF_RECORD=--record``, sign-off command
1.6d, 05:32 to 08:00 UTC) is the whole run of top-15: top-14 with the top's empty rows filled with the
kit's decoupling cells (``runs/own_scripts_fourth.rst``), on the lane of run lane-8b and its record
lane-signoff-3. The database that it reads is 277 MB where top-14's was 723 MB, and its steps on the top's
database ran side by side: the two timing audits together (about 105 minutes each, the longest steps),
beside ir, lvs and the deck's windows. The whole run took 2 hours 28 minutes where top-signoff-4 had not
ended after five hours. The own scripts of ``runs/own_scripts_fourth.rst`` ran beside it on two other cores,
and a CI run in a fresh clone on eight for 30 minutes of it.

The last line of the log:

    SIGNOFF OPEN rsp_top (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

=========== ======= ==============================================================================================
Check       Verdict Item or figure
=========== ======= ==============================================================================================
size        OPEN    ``cells: 74921 cells (at most 48000), buffers and ties aside; 32000 planned``, under its
                    pending row
design      PASS
structure   PASS    47 constant outputs and 10 unread inputs, each listed under ``[[allow]]``
bench       PASS
placement   PASS
crossings   PASS
equiv       PASS    compared with ``scan_en`` = 0
coverage    PASS    9 of 1,052 points left out by the configuration's reasons
rtl         PASS
gatesim     PASS
grid        PASS
electrical  PASS
parasitics  PASS
mutants     PASS    survivors 4, 9, 22, 25 (all) and 93, 103 (control) named in the log, as before
slack       PASS    36 of 36 items: setup +12.1 ps (func, SS, ``axr_rdata[58]`` to ``u_refill.return_data[58]``),
                    hold +9.9 ps (FF), +17.7 ps (TT), +27.7 ps (SS), on the same scan path in both modes;
                    setup in shift mode +157.1 ps (``rst_n`` to its synchronizer)
corners     PASS
power       PASS    249.19 mW, each lane at the 51.63 mW of its own run
lvs         PASS    SRAMs as black boxes, each lane from its own GDS
macros      PASS
ir          PASS    ``VDD at the 516 points of power.sources``: worst 7.16 mV, 1.02%; VSS 7.05 mV, 1.01%
                    (limit 2.0%)
drc         PASS    ``the deck ran on 437 of the die's 2184 windows``; ``720691 markers lie in 15 rules that
                    stock blocks break too, and are not judged``
routing     PASS    ``nets with a non-default rule were held to the LEF's spacing, not to that rule's``
exceptions  PASS
clocks      PASS
constrained PASS    ``presetn`` and ``rst_n`` timed by ``set_max_delay`` alone
sdc         PASS
levels      PASS    the lane's whole run lane-signoff-3
goals       PASS
record      N/A     ``24 figures were written to runs/signoff.csv, not compared``
=========== ======= ==============================================================================================

Against top-signoff-4 on top-14, every check that reported in both runs has the same verdict, the slack
items are the same, and the deck's unjudged markers are the same 720,691. The checks grid, routing, macros, clocks, sdc,
constrained, exceptions, levels and ir report here for the first time on the routed top with its bumps,
and pass. The size check stays open under its pending row; the top is therefore not signed off
(``SIGNOFF OPEN``), and every other check passes. ``runs/signoff.csv`` now holds the top's 24 figures.

Sixth run
---------

Run top-signoff-6 is the top's whole run inside release-2, the clean ``make signoff`` of release 1.0
(commit ``95347cd``), on the top of run top-17 (the repair at the causes of ``runs/top_hold_buffers.rst``,
rebuilt byte for byte by the clean clone) and the lane of the same run's lane-signoff-4, with every core,
from about 13:53 to 16:00 UTC. It ended

    SIGNOFF PASS rsp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

on the corrected cell plan (74,921 cells against at most 112,500): setup +22.5 ps at the slow corner, hold
+1.5 ps at the fast corner on a path into an SRAM data pin, drop 1.02%, 250.83 mW. Its table of verdicts
stands in ``runs/release_1_0.rst``, and its record wrote the top's rows of ``runs/signoff.csv``.
