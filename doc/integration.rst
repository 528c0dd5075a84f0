Valaam-RSP integration notes
============================

These notes began from the plan. The die size, the supply and bumps, the power states, the scan chains,
the pin positions and the hand-off views are now those of the routed design.

Valaam-RSP is the receive scatter-placement engine of one NIC port. You instantiate ``rsp_top`` once per
port. It takes payload fragments from the transport engine on four ingress streams, reads scatter lists
and writes payload into host memory over AXI4, and is managed over APB. The block is 832.0 x 258.1 um
in ASAP7, with the four lanes in a row across its north side. It routes signals on M1 to M7 and leaves M8
and M9 to its power mesh. The ports and registers are specified in `Valaam-RSP interfaces`_, and the
design in `Valaam-RSP plan`_.

Clocks
------

========== ============== ============== =============================================================
Clock      Mode ``func``  Mode ``shift`` Notes
========== ============== ============== =============================================================
``clk``    909 ps         10 ns          core, lanes and all AXI ports, enters at the middle of the
                                         south edge
``pclk``   10 ns          10 ns          APB, asynchronous to ``clk``
========== ============== ============== =============================================================

The two clocks need no phase relation, and every crossing between them is synchronized inside the block.
The clock gates are inside the block, so you supply free-running clocks.

Insertion delay from the clock pins to the registers' clock pins, on the final layout of run top-35 with its
extracted wires, late at the slow corner and early at the fast corner (``make clock-classes`` with the final
SPEF files, ``runs/top_clock_balance.rst``). ``clk`` reaches the lanes' clock pins through a trunk of wide
wires on M6 and M7 (picture in ``doc/images/rsp_top_trunk.png``) and three clock buffers behind each lane's
root gate, and a lane's registers sit behind its clock pin by the lane's own tree, which its timing views
give (231 ps late at the slow corner, 116 ps early at the fast corner).

=============================================== ======================= =======================
Clock sinks                                     Slow corner, late (ps)  Fast corner, early (ps)
=============================================== ======================= =======================
``clk``: the top's registers behind its gates,  502 to 538              258 to 278
20,806
``clk``: the lanes' clock pins                  291 to 293              161 to 162
``clk``: the lanes' registers (pin and lane)    522 to 523              277 to 278
``pclk``: the APB registers, 80                 239 to 240              123
=============================================== ======================= =======================

The top's register clocks spread over 36 ps at the slow corner and 20 ps at the fast corner, across all
its gated branches, and the lanes' registers stand within them; sign-off's clocks check holds the registers
on port paths within 45.5 ps of their mean at every corner.

The trunk's nets are drawn 0.16 um wide on M6 and M7 under the non-default rule ``clock_trunk`` of the
DEF. An extraction that takes them at the layers' own width, as the sign-off command's does, gives them
about four times their resistance (2,800 against 752 ohm on the west net) and clocks the lanes about 40 ps
later against the top's registers than the drawn wires do (run top-33). The layout meets setup and hold
under both readings: its last repair times the lanes' branches of the trunk as that extraction reads them
on the late side, and flat timing with the drawn wires passes. Extract the trunk at its drawn width.

Resets
------

============ ===================================================================================
Reset        Notes
============ ===================================================================================
``rst_n``    active low, may be asserted asynchronously and is synchronized into ``clk``. It is
             also the interface reset of the AXI read port and both AXI write ports, so the host
             fabric must reset its side of those ports with the same signal; the request valids of
             those ports pass through a gate of the pin and are low while it is low. Hold it low for
             at least 16 ``clk`` cycles with the clock running.
``presetn``  active low, synchronized into ``pclk``, and into ``clk`` for the core side of the APB
             crossing. Hold it low for at least 4 ``pclk`` cycles with the clock running.
============ ===================================================================================

You can apply each reset alone. At power-up, assert both and release them in either order. A core reset loses the fragments in flight and empties the directory,
and the streams then drop beats until their next first beat. An APB reset leaves traffic running. The
full outcome of each is given in `Valaam-RSP interfaces`_, section Resets. No port accepts a transfer
while the logic behind it is in reset, as the synchronized reset holds it: ``ing_ready`` falls within 3
``clk`` cycles after ``rst_n`` falls, and beats taken before then are lost with the reset.

Scan and modes
--------------

======= ============ ============== ===============================================
Mode    ``scan_en``  ``test_mode``  Clocks
======= ============ ============== ===============================================
func    0            0              ``clk`` at 909 ps, ``pclk`` at 10 ns
shift   1            1              both at 10 ns (100 MHz)
======= ============ ============== ===============================================

Scan is full, muxed-D, with synchronous resets. The block has 21 chains on ``scan_in`` and ``scan_out``.
Chains 0 to 3 hold the top's ``clk`` logic, chain 4 its ``pclk`` logic, and chain 5 + 4 l + c is chain
c of lane l. No chain mixes the two clocks. ``test_mode`` opens every clock gate, and ``scan_en`` forces
every SRAM enable low. On the final netlists, chains 0 to 3 hold 5,194 flops each, chain 4 holds 89, and
each lane's chains hold 3,241, 3,241, 3,241 and 3,238; chains of a lane end inverted, except the fourth.
The top's core chains run branch by branch of its gated clock, so that a chain passes from one gate's
registers to another's only where a branch ends. ``make scan-sim-top`` shifts a pattern through all 21.

Port timing
-----------

The block is closed against the following external delays at the slow corner, with 27 ps of setup and
8 ps of hold uncertainty. Your side of each interface must meet the same figures. Each delay counts from
the mean clock arrival at the block's registers, and inputs may change from that instant on (a minimum
input delay of 0). The layout keeps 12 ps of hold margin beyond that on every input.

============================== ===================== ============================================
Ports                          External delay        Neighbour
============================== ===================== ============================================
``ing_``                       364 ps in and out     transport engine, adjacent
``axr_``, ``axw0_``, ``axw1_`` 455 ps in and out     host fabric, far
``apb_``                       4.5 ns in and out     management complex
============================== ===================== ============================================

AXI signals not provided
------------------------

The AXI4 ports carry only the signals listed in `Valaam-RSP interfaces`_. The following are not provided,
so you must tie them at the fabric.

==================================== ==========================================================
Signals                              Tie
==================================== ==========================================================
``awcache``, ``arcache``             the memory type that your system uses for payload and lists
``awprot``, ``arprot``               the protection that your system uses for payload and lists
``awlock``, ``arlock``               0 (normal access), because the engine makes no exclusive access
``awqos``, ``arqos``                 the fabric's default priority
==================================== ==========================================================

The region and user signals are not provided either. AXI IDs are 4 bits. On a write port the lane number
is in bits 1:0 of ``awid``, and ``bready`` is high at all times out of reset.

Power
-----

Supply
~~~~~~

Supply comes from the package's area array of bumps at a 50 um pitch, alternating VDD and VSS, so each
rail has one bump per 5,000 um2. The block's grid was sized for this array, taken with its first bump at
(25, 25) um from the die's lower left corner and VDD where column and row add up to an even number:

============== ==========================================================================================
Item           Value
============== ==========================================================================================
bumps          17 columns at x = 25 + 50 i um, 5 rows at y = 25 + 50 j um, 16 um pads
supply pins    M9 straps of 2.0 um, VDD and VSS alternating every 3.125 um, over the whole die
mesh           M8 straps of the same size and pitch, across; every pad covers three straps of its rail
lanes          M7 straps every 2.16 um of each net onto the lanes' M6 pins
============== ==========================================================================================

Place the block so that the bumps of the package fall at these positions, or tell us yours: the straps
then move with the array, by the setting ``bump_first`` in ``flow/pdn_top.tcl``, and the sign-off run is repeated with
the new feed points. The static drop allowed in the block is 2.4% at full load (3% at 1.25 times full
load), of which the lanes take 0.4% and the top 2.0%. Release 1.0 reads 1.02% on VDD and 1.01% on VSS
at the top with these bumps as feed points (7.16 and 7.10 mV, each lane at its own run's power), and
0.31% in the lane over its M6 pins (run release-2, sign-off's static analysis).

Power states
~~~~~~~~~~~~

================ ================================================================== ===========================
State            Definition                                                         Limit
================ ================================================================== ===========================
full load        four lanes receive 1-byte fragments at misaligned destinations,    reference
                 a new fragment every second cycle into each lane
one lane busy    the same traffic on one lane, three lanes idle                     total power at most 45%
                                                                                    of full load
idle             no traffic and a quiet APB bus                                     standard-cell power at most
                                                                                    15% of full load, no SRAM
                                                                                    enabled
================ ================================================================== ===========================

To reach idle, stop the ingress streams (``ing_valid`` low), let the writes and refills in flight
complete, and keep ``apb_psel`` low. The clock gates then close by themselves. An APB access opens the
register bank's gate for its duration, so a polling loop on ``STATUS`` keeps the block out of idle. Read
``STATUS.IDLE`` once, then leave the bus quiet.

On the final netlists of runs top-35 and lane-12, at the typical corner with extracted wires and without
glitches (``make power``, scripts-32, ``runs/top_clock_balance.rst``; release 1.0's figures are in
``runs/release_1_0.rst``). Every figure is an estimate: the cells are timed at the typical corner only, the
SRAMs by their typical-only views, and the top's 232,359 decoupling cells have no Liberty view, so their
leakage is not counted.

================ =========== =========== =========== ============== =========== ===========
State            Cells (mW)  SRAMs (mW)  Total (mW)  Clock network  Cells of    Total of
                                                     (mW, share)    full load   full load
================ =========== =========== =========== ============== =========== ===========
full load        180.1       80.0        260.2       42.0, 16.2%    100%        100%
one lane busy    51.0        22.3        73.3        12.7, 17.4%    28.3%       28.2%
idle             1.37        2.97        4.34        0.86, 19.8%    0.8%        1.7%
================ =========== =========== =========== ============== =========== ===========

The clock network is the timer's clock group: the buffers, inverters and gates of every clock tree with the
wires that they drive. At idle no SRAM enable rises and the standard cells draw 0.8% of their full-load
power (limit 15%); with one lane busy the block draws 28.2% of full load (limit 45%). Ahead of the eight
root clock gates, the ``clk`` port's net, the 28 buffers that reach the gates and the gates draw 0.44 mW at
idle, 32% of the idle standard-cell power (see Known limitations). The top's 12,414 hold-delay cells draw
0.97 mW at full load, 2.0% of the top's own standard-cell power.

Pins
----

All 2,557 signal pins of the top stand on its south edge, on M3 and M5, because the lanes fill the north
side. Positions are x from the die's west edge, from the routed top's DEF:

============================= ============ ============================================================
Interface                     Pins         x (um)
============================= ============ ============================================================
APB, ``pclk``, ``presetn``    83           4.2 to 30.1
AXI write port 0 (``axw0_``)  382          181.7 to 231.7, under the channel between lanes 0 and 1
AXI read port (``axr_``)      348          295.5 to 345.4, beside the staging SRAM
ingress streams (``ing_``)    1,316        378.5 to 469.8, in the middle
``clk``, ``rst_n``            2            416.0 and 417.0 (M5)
AXI write port 1 (``axw1_``)  382          600.4 to 650.4, under the channel between lanes 2 and 3
scan ports, ``test_mode``     44           55.1 to 771.3, spread along the edge
============================= ============ ============================================================

The LEF view (``make views-top``) gives every pin's shape and layer.

Hand-off files
--------------

``make handoff`` builds both levels to their final files, writes the hand-off constraints and copies the
whole set into ``build/handoff/``, one folder for each level, with a manifest. The files are generated and
never committed. Name the run that makes them with ``HANDOFF_RUN`` and the release with ``HANDOFF_RELEASE``
(for example ``make handoff HANDOFF_RUN=release-2 HANDOFF_RELEASE=1.0``); without them the manifest says
``unnamed`` and ``-``.

=============== ================================================= ==========================================
View            File in ``build/handoff/rsp_top/``                Written by
=============== ================================================= ==========================================
layout          ``rsp_top.gds``, with the lanes' own GDS merged   ``make final-top``
abstract        ``rsp_top.lef``                                   ``make views-top``
timing          ``rsp_top_slow.lib``, ``rsp_top_typical.lib``,    ``make views-top``, one corner a session
                ``rsp_top_fast.lib``
netlist         ``rsp_top.v``, the lanes as instances of          the final stage (``flow/final.tcl``)
                ``rsp_lane``
parasitics      ``rsp_top_slow.spef``, ``rsp_top_fast.spef``      the final stage
constraints     ``rsp_top_func_slow.sdc``, ``rsp_top_func_fast``  ``flow/handoff_sdc.tcl``, one mode and
                ``.sdc``, ``rsp_top_shift_slow.sdc``,             corner a session
                ``rsp_top_shift_fast.sdc``
=============== ================================================= ==========================================

The lane's files have the same names under ``build/handoff/rsp_lane/``. The kit has one set of extraction
rules, so the slow and fast SPEF hold the same wires.

Each timing view is written in a session that loads only its own corner, the lanes' view of the same
corner included, and from the constraints without their driving cells. The timer leaves path exceptions
with ``-through`` or ``-to`` out of a view, so the reset inputs' and the clock crossings' maximum delays
are not in it. The SRAMs' Liberty from the platform has a single typical view, so timing and power
figures that rest on it are estimates.

Manifest
~~~~~~~~

``build/handoff/MANIFEST.tsv`` holds a header row and one row for each file, separated by tabs:

=========== ==================================================================================
Column      Content
=========== ==================================================================================
``file``    path under ``build/handoff/``
``level``   ``lane`` or ``top``
``view``    ``gds``, ``lef``, ``liberty``, ``netlist``, ``spef`` or ``sdc``
``corner``  ``slow``, ``typical`` or ``fast``, or ``-`` for a view of every corner
``mode``    ``func`` or ``shift`` for the constraints, ``-`` for the others
``bytes``   size of the file
``sha256``  hash of the file
``release`` the value of ``HANDOFF_RELEASE`` (for example ``1.1``), or ``-`` for files of no release
``commit``  ``git rev-parse HEAD`` of the work tree that ran ``make handoff``
``dirty``   ``yes`` when ``git status`` lists any change that is not committed, new files included
``run``     the value of ``HANDOFF_RUN``
``source``  the file under ``build/`` that was copied
=========== ==================================================================================

Before copying, make rebuilds every file whose inputs have changed in content, so with ``dirty`` at ``no``
the files follow from the sources of that commit. The target fails when any file is missing or empty, and
then leaves the previous folder as it was.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The constraints in ``constraints/`` count every port budget from the mean clock arrival at the level's
registers through a procedure of the sign-off installation (``at_mean_arrival``). Once the clock tree is
built, the procedure names a register near the mean as the delay's ``-reference_pin``, a pin inside the block
that your tools neither have nor can resolve on the abstract. The hand-off SDC needs neither. It is written
in a session of the router that reads the final database with its SPEF of one corner and the constraints
of one mode, with the clocks propagated through the built tree, and it holds the constraints as the timer
holds them: the same clocks, uncertainties, derates, case analysis, drivers, loads and exceptions. Only the
port delays change. Each counts from the clock edge at the port and is the budget plus the mean arrival at
that corner for an input, or the budget minus it for an output. The lane's input budget of 500 ps is thus
719.2027 ps in ``rsp_lane_func_slow.sdc``. The reasons for the exceptions stand in ``constraints/``, since
the written file carries no comment beside them.

The mean arrival depends on the corner, so each mode has a file for the slow and one for the fast corner.
Time each corner with its own file. There is no file for the typical corner, which has no SPEF of its own.
The means of the layouts now in the tree (lane-12 and top-35) are the same in both modes, and the header
of each file repeats them (release 1.0's top: 624.9674 ps slow and 374.5895 ps fast for ``clk``):

======= ========== ========== ==========
Level   Clock      Slow (ps)  Fast (ps)
======= ========== ========== ==========
lane    ``clk``    219.2027   133.2886
top     ``clk``    486.5384   288.8790
top     ``pclk``   222.3718   133.2333
======= ========== ========== ==========

Sign-off reads the same budgets more strictly. It counts an input's maximum delay from the reference
register's late arrival and its minimum delay from the early one, and an output's from that register with
the common part of the two clock paths credited. Its slack on a port path is therefore smaller than under
the hand-off SDC on inputs, and may differ either way on outputs. The worst port paths in ``func`` mode,
under ``constraints/`` and then under the hand-off SDC of the same corner, each read with the final SPEF
(``make port-slack``, a report that fails only where a class of port path has no constrained path; the
files of lane-12 and top-35, in ps):

============= ================ ================ ================ ================
Level, corner Input setup      Input hold       Output setup     Output hold
============= ================ ================ ================ ================
lane, slow    89.1 / 106.7     37.3 / 54.9      26.3 / 29.0      65.2 / 72.1
lane, fast    250.3 / 260.6    9.9 / 20.2       108.3 / 106.5    31.5 / 35.7
top, slow     31.4 / 66.8      42.1 / 77.6      60.8 / 105.0     69.3 / 92.6
top, fast     208.7 / 229.2    17.7 / 38.2      263.4 / 271.8    31.4 / 44.7
============= ================ ================ ================ ================

On every input the hand-off SDC gains half the spread between the reference register's early and late
arrival: 17.6 ps on the lane and 35.4 ps on the top at the slow corner. These figures rest on the flow's
parasitics. Sign-off extracts its own and reads the top's setup at +31.6 ps on top-35 (top-signoff-11;
+22.5 ps in release-2).

In ``shift`` mode OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so a
session of your own in OpenSTA leaves the registers behind the top's clock gates unclocked (38,005
endpoints), under the hand-off SDC and ``constraints/rsp_top.sdc`` alike. Sign-off times them.

Checks of the hand-off files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each view is checked where it is built, by the level's whole sign-off run or by the project's own scripts.
The top's sign-off configuration reads the lane as a hardened block from the lane's GDS, LEF and three
Liberty views under ``build/lane/``, the same files that ``make handoff`` copies.

================================= ========================================================================
View                              Check
================================= ========================================================================
lane GDS                          the lane's run: drc (the GDS is the database's, and the kit's deck finds
                                  nothing in it) and lvs. The top's GDS merge takes it in place of the
                                  lane's abstract, so the top's drc and lvs check it again inside the top.
top GDS                           the top's run: drc and lvs on the merged GDS
lane LEF                          the top's run: macros (the top's layout was made with this LEF, and its
                                  signal pins and directions match the lane's Liberty views and RTL),
                                  routing, and lvs, which finds a pin that the LEF and the lane's GDS
                                  place apart
lane Liberty, slow and fast       the top's run times the top against them (slack, clocks, electrical),
                                  and macros checks their pins. Their timing against the lane's layout is
                                  not judged by sign-off; ``make flat-timing`` prints the top's slack on
                                  them beside flat timing, but passes or fails on flat timing only.
lane Liberty, typical             macros checks its pins; no check reads its timing beyond the views
                                  check below
LEF and Liberty of both levels    ``make check-views``, which ``make handoff`` runs
                                  (``scripts/check_views.py``): every port bit of the final netlist stands
                                  in the LEF and in the three Liberty views with its direction, and no
                                  view has another pin; the LEF's size equals the final DEF's die and every
                                  signal pin has a shape on the edge; every input has a setup and a hold
                                  arc to a clock pin, every output a clock-to-output arc and each clock pin
                                  its insertion delay, except the ports that the sign-off configuration
                                  lists as constant or unread (no arc) and the top's resets, timed by a
                                  maximum delay alone (no hold arc); and each delay table of all three
                                  views is least at the fast corner and greatest at the slow one, which a
                                  view written with several corners loaded breaks. ``make
                                  check-views-bad`` shows it failing on the five cases in
                                  ``tests/cases/views/``. It checks the views' form and corner order, not
                                  their values: no check times the top's own views against its layout.
netlists                          none directly. Sign-off writes its own netlist from the DEF of the same
                                  final stage and checks that (equiv, rtl, structure, gatesim). These
                                  files are read by the project's scripts on the final netlists (scan
                                  shift, reset, flat timing, power, SLVT share), which do not compare
                                  them with the DEF.
SPEF                              none of their values. Sign-off extracts its own parasitics. Flat timing,
                                  power and the floorplan measurement read these files, and flat timing
                                  fails where more than 1,000 nets have none.
hand-off SDC                      ``make handoff`` checks each file as it is written
                                  (``scripts/check_handoff_sdc.py``): no ``source``, no call of that
                                  procedure, no ``-reference_pin``, every port delay a number with its
                                  clock; a fresh OpenSTA session with the level's final netlist and the
                                  Liberty views of the corner (the lane's view at the top) reads it without
                                  a warning, and ``check_setup`` finds no endpoint unconstrained that it
                                  finds constrained under ``constraints/`` in the same kind of session.
                                  ``make handoff-sdc-bad`` shows the check failing on the five cases in
                                  ``tests/cases/handoff_sdc/``.
================================= ========================================================================

Nothing checks the top's LEF, the top's three Liberty views, the timing in the lane's typical view, the
values in the SPEF, the netlists against the layout, or the hand-off SDC's slack against sign-off's (the
comparison above was made once, by hand).

Known limitations
-----------------

- Window depth: the RTL is built and verified at ``WINDOW_DEPTH`` = 4, and runs at 4 and 8 only, not at 5
  to 7. A message that crosses more segments than the window holds waits for a refill.
- Latency: a fragment's first beat reaches its first write beat in 20 cycles without contention, at the
  limit of the specification, with none in reserve (the lane takes 13 cycles where the plan gave 12).
- Root clock gates: their enables come through logic from the lanes' status, so the lanes' gates stand at
  the trunk's taps beside their lanes and the top's among their registers, not beside the ``clk`` entry as
  the plan first laid out. The clock ahead of them draws 0.44 mW at idle (Power states).
- Inputs: every input's earliest arrival counts from the mean clock arrival taken early, against a capturing
  register taken late, so most inputs carry one to four of the kit's delay cells for hold (about 8,400 of
  the top's 12,178 stand on paths from inputs, by ``make clock-classes``).
- Trunk extraction: an extraction that ignores the trunk's drawn width clocks the lanes about 40 ps later
  against the top's registers; the layout meets setup and hold under that reading as under the drawn one
  (section Clocks).
- Decoupling cells: the top's empty rows hold the kit's decoupling cells, which have no timing or power
  view, so no timing, power or IR figure counts them.
- Supply: the IR figures rest on the bump array with its first bump at (25, 25) um; another origin moves
  the M8 and M9 straps and needs the sign-off run again.
- Power: every power figure is at the typical corner, without glitches, and on the SRAMs' typical-only
  views: estimates.
- Hand-off views: the top's own LEF and Liberty views are checked for their pins, outline, arcs and
  corner order, but no check times them against the top's layout (Checks of the hand-off files).
- Open items of sign-off: none for release 1.0, whose levels both end ``SIGNOFF PASS`` in run release-2
  (``runs/release_1_0.rst``). For the layout now in the tree, ``signoff/pending`` lists the top's two hold
  items at FF that the sign-off extraction of the trunk fails (``tool:``), and the count of hold buffers.

State of the checks
-------------------

The README's targets table gives each figure with the run that made it; in short:

* The function, the latency of 20 cycles and the rates are measured by the testbench on the RTL and on
  the netlists; the latency sits at its limit.
* Release 1.0 (commit ``95347cd``, run release-2, a clean ``make signoff``) signs off both levels: the
  lane's whole sign-off run ends ``SIGNOFF PASS`` with 27 checks and the top's with 28, on the
  specification's corrected cell plan and the outlines fixed at freeze, and the project's own scripts
  pass on the same final netlists (``runs/release_1_0.rst``). The top's hold slack at the fast corner,
  +1.5 ps on a path into an SRAM data pin, is its thinnest margin.
* The layouts now in the tree (lane-12 and top-35), with the clock trunk and the RTL repairs, are not yet
  a release: each level's whole sign-off run ends ``SIGNOFF PASS`` (lane-signoff-7 with 28 checks,
  top-signoff-11 with 29, setup +31.6 ps and hold +7.9 ps at the top, the port registers' mean clock
  arrival 501 ps at SS), but no clean ``make signoff`` run has built them (``runs/top_clock_balance.rst``).
* The top's empty rows hold the kit's decoupling cells, and fillers where those do not fit. The
  decoupling cells have no timing or power view, so no timing, power or IR figure counts them.
* Flat timing of the top with its four lanes passes in both modes at the slow and the fast corner
  (flat-7 on top-35: setup +30.4 ps, hold +8.9 ps; release-2: +16.1 ps and +4.1 ps).
* The static IR drop was computed with the bumps of the array described above as feed points; another
  bump origin needs the run again.
* The power figures are at the typical corner, without glitches: estimates.

.. _Valaam-RSP interfaces: interface.rst
.. _Valaam-RSP plan: plan.rst
