Release 1.0
===========

Release 1.0 is commit ``95347cd``. It holds the RTL frozen at ``71461f2``, the flow that builds both levels
from it, the sign-off configurations with the specification's corrected limits, and the project's own
scripts. Its hand-off files (``make handoff``) are the GDS, LEF abstract, Liberty views at three corners,
final netlist, SPEF and stand-alone SDC of each level, listed in ``doc/integration.rst``.

The run
-------

Run release-2 cloned commit ``95347cd`` into an empty folder and ran ``make signoff SIGNOFF_RECORD=--record``
there with an empty ``HOME``, from 13:17:05 UTC on 2026-12-21. ``make signoff`` pins its parts to cores: the
lane's flow on cores 6 to 13 (8 threads), then the lane's sign-off on cores 0 to 5 (6 threads) beside the
top's flow on cores 6 to 13, then the top's sign-off on all 15 cores, then the own scripts on cores 0 to 7.
Beside the lane's sign-off, once the top's flow had ended, ``make handoff HANDOFF_RUN=release-2`` ran in the
same clone on cores 6 to 13 (13:25 to 13:33 UTC), and the own scripts ran in the work tree on the same
bytes, on cores 6 to 13 (13:36 to 14:00 UTC, their last minutes beside the top's sign-off).

An earlier clean run, release-1, of commit ``aa840c7`` (the same RTL, flow, constraints and sign-off files; the
later commits changed the Makefile's CI and bad-case targets, the cases and the records) had been started at 10:49:39 UTC the same day. Its
lane's whole run ended ``SIGNOFF PASS`` with the same figures as release-2's, and every check of its top's
run that had reported had passed when its machine was shut down at about 13:15 UTC with the run
unfinished; none of its files survived, and it is not counted here.

The run ended with ``signoff: exit 0 after 184 minutes`` at 16:22 UTC. Its parts, from its log and the
times of the files that each wrote:

================================================ ================= ============
Part                                             UTC               Minutes
================================================ ================= ============
lane: synthesis to GDS, LEF and three Liberty    13:17 to 13:19    2.5
lane: whole sign-off (cores 0 to 5)              13:19 to 13:53    33.5
top: synthesis to GDS, beside it (cores 6 to 13) 13:19 to 13:25    5.5
top: bump check and whole sign-off (15 cores)    13:53 to 15:59    126
own scripts (cores 0 to 7)                       16:00 to 16:22    22
whole run                                        13:17 to 16:22    184
================================================ ================= ============

The clean run rebuilt both levels byte for byte as the work tree had built them: the final netlists of the
lane (sha256 ``fd7943cbfbb8``, run lane-8b) and of the top (``53b937a320f4``, run top-17) are the same
files. The flow pins its thread counts and repeats exactly.

Verdicts
--------

=========================== ========================================================================
Part                        Verdict
=========================== ========================================================================
lane, whole sign-off        ``SIGNOFF PASS rsp_lane: 27 passed; not applicable: lock, frozen,
                            antenna, rebuilt, levels, faults, record``
top, whole sign-off         ``SIGNOFF PASS rsp_top: 28 passed; not applicable: lock, frozen, antenna,
                            rebuilt, faults, record``
``make scan-sim-lane``      ``scan shift lane: PASS, 4 chains of 12961 flops``
``make scan-sim-top``       ``scan shift top: PASS, 21 chains of 72709 flops``
``make reset-sim``          ``reset sim: PASS, 5 tests`` (RTL)
``make reset-sim-netlist``  ``reset sim: PASS, 5 tests`` (final netlists)
``make power``              ``power: pass`` (idle and one-lane ratios)
``make flat-timing``        ``flat: pass``
``make slvt``               ``slvt: pass``
``make measure``            ``measure: pass``
=========================== ========================================================================

The lock check reports N/A in the clean clone, which lies outside the work space and so has no locked
limits beside it to compare; ``signoff lock`` in the work tree compares ``signoff/*.limits.toml`` with the
locked files and passes (LOCK PASS, 0 of 2 files missing or changed).

Lane, whole sign-off run (lane-signoff-4)
-----------------------------------------

=========== ======= ==============================================================================================
Check       Verdict Item or figure
=========== ======= ==============================================================================================
size        PASS    50,323 cells without buffers and ties (50,376 synthesized), at most 75,000
design      PASS
structure   PASS
bench       PASS    every run on the RTL and the netlists; latency 20 cycles
coverage    PASS    lines 100%, branches 99.7%
mutants     PASS    28 of 30 caught (93.3%), control 17 of 20 (85.0%)
equiv       PASS    ``compared only with scan_en = 0``
rtl         PASS
gatesim     PASS
crossings   PASS
placement   PASS
macros      PASS
grid        PASS
routing     PASS
electrical  PASS
parasitics  PASS
corners     PASS
slack       PASS    setup +49.6 ps (func, SS), hold +7.5 ps (FF), +14.2 ps (TT), +22.5 ps (SS)
clocks      PASS    clock latency 250 ps, skew 14.0 ps, slew 26.3 ps at the typical corner
sdc         PASS
constrained PASS
exceptions  PASS
power       PASS
ir          PASS    worst drop 2.17 mV, 0.31% (limit 0.4%)
drc         PASS    ``the deck ran on 56 of the die's 280 windows``; ``40239 markers lie in 12 rules that stock
                    blocks break too, and are not judged``
lvs         PASS
goals       PASS    die 26,652.8 um2 (goal 26,600 to 26,700); the bench's latency and rates
others      N/A     lock, frozen, antenna, rebuilt, levels, faults, record
=========== ======= ==============================================================================================

Verdict: ``SIGNOFF PASS rsp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record``.

Top, whole sign-off run (top-signoff-6)
---------------------------------------

The top of run top-17 on the lane of run lane-8b, read by the sign-off command 1.6d with every core
(``make signoff-top``, 15 threads), from about 13:53 to 16:00 UTC: 2 h 5 min by its own clock (the routing
check last, at 7,511 s), of which the two timing audits of the slow corner took about 95 minutes side by
side.

=========== ======= ==============================================================================================
Check       Verdict Item or figure
=========== ======= ==============================================================================================
size        PASS    ``74921 cells (at most 1.125e+05), buffers and ties aside; 75000 planned``
design      PASS
structure   PASS    47 constant outputs and 10 unread inputs, each listed under ``[[allow]]``
bench       PASS    16 of 16 items; latency 20 cycles, beat rate 100%, packet rate 50%
crossings   PASS
equiv       PASS    ``compared only with scan_en = 0``
coverage    PASS    lines 99.8% (1,811 of 1,814), branches 99.6% (749 of 752), 9 points left out by the
                    configuration's reasons
rtl         PASS
gatesim     PASS
mutants     PASS    26 of 30 caught (86.7%, at least 85), control 18 of 20 (90%, at least 70); survivors 4, 9,
                    22, 25 (all) and 93, 103 (control) named in the log, as in top-signoff-5
placement   PASS
power       PASS    250.8 mW on the workload at the typical corner, each lane at the 51.63 mW of its own run
lvs         PASS    SRAMs as black boxes, each lane from its own GDS
grid        PASS
macros      PASS
electrical  PASS    13 of 13 items
parasitics  PASS    0 of 113,586 loaded nets without parasitics at each corner
slack       PASS    36 of 36 items: setup +22.5 ps (func, SS, ``axr_rdata[56]`` to ``u_refill.return_data[56]``),
                    hold +1.5 ps (FF, both modes, ``u_refill.return_data[155]`` to the staging SRAM's
                    ``wd_in[155]``), +10.6 ps (TT), +19.8 ps (SS); setup in shift mode +174.4 ps
corners     PASS
ir          PASS    VDD 7.16 mV, 1.023% at ``u_lane0``; VSS 7.10 mV, 1.014% (limit 2.0%), at the bumps of
                    ``signoff/rsp_top.bumps.toml``
drc         PASS    ``the deck ran on 437 of the die's 2184 windows``; ``710480 markers lie in 14 rules that
                    stock blocks break too, and are not judged``
exceptions  PASS    12 exceptions, each with its reason
clocks      PASS    clock latency 627 ps at SS, port skew 15.8 ps (at most 45.5 ps), slew 25.3 ps at TT
constrained PASS    ``presetn`` and ``rst_n`` timed by ``set_max_delay`` alone
sdc         PASS
routing     PASS    0 of 113,737 signal nets open, 0 violations
levels      PASS    the lane's whole run of the same ``make signoff``
goals       PASS    die 214,764 um2 (goal 214,500 to 215,000); the bench's latency and rates
others      N/A     lock, frozen, antenna, rebuilt, faults, record
=========== ======= ==============================================================================================

Verdict: ``SIGNOFF PASS rsp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record``.

The hold slack at the fast corner, +1.5 ps, sits on a path into an SRAM data pin, whose view asks for 50 ps
of hold at every corner. The flow's timer and flat timing read the same path at +4.1 ps; sign-off's own
extraction and its reconvergence credit read 2.6 ps less. It is the thinnest margin of the release. From ``timing/func/FF/hold.rpt`` of the run (ns; the
clock tree's lines left out):

::

   Startpoint: u_refill.return_data[155]$_DFFE_PP_
   Endpoint: u_refill.u_staging.g_64x256.u_macro
                       0.0140    0.0005    0.3507 ^ u_refill.return_data[155]$_DFFE_PP_/CLK (SDFHx3_ASAP7_75t_R)
        2    1.5713    0.0165    0.0449    0.3956 ^ u_refill.return_data[155]$_DFFE_PP_/QN (SDFHx3_ASAP7_75t_R)
        1    5.5722    0.0165    0.0187    0.4275 v hold22645/Y (BUFx2_ASAP7_75t_L)
                       0.0125    0.0008    0.4283 v u_refill.u_staging.g_64x256.u_macro/wd_in[155] (fakeram7_64x256)
                                           0.4283   data arrival time
        1   25.2649    0.0349    0.0295    0.4090 ^ u_refill.u_staging_gate.u_icg/GCLK (ICGx5_ASAP7_75t_L)
                       0.0265    0.0024    0.4115 ^ u_refill.u_staging.g_64x256.u_macro/clk (fakeram7_64x256)
                                 0.0080    0.4195   clock uncertainty
                                -0.0426    0.3768   clock reconvergence pessimism
                                 0.0500    0.4268   library hold time
                                          -0.4283   data arrival time
                                           0.0015   slack (MET)

The capturing SRAM's clock passes one clock gate more (its own, ``u_staging_gate``) than the launching
register's, so it arrives 61 ps later, and the 50 ps hold time of the SRAM's view takes most of that.
Against top-signoff-5 (top-15), setup at the slow corner rose from +12.1 to +22.5 ps and hold at the fast
corner fell from +9.9 to +1.5 ps, as the repair at the causes of ``runs/top_hold_buffers.rst`` took out
15,280 hold buffers and its margin from 12 to 2 ps. The record wrote the top's figures into
``runs/signoff.csv``: setup and hold slack, cell area 15,798.8 um2, wire length 1.41 m and power 250.83 mW
changed; the lane's figures are those of lane-signoff-3, the same bytes.

Own scripts on the final netlists
---------------------------------

Each script read the final netlists of the clean run (lane ``fd7943cbfbb8``, top ``53b937a320f4``), their
SPEF and the lane's views.

- Scan shift: all 4 chains of the lane (3,241, 3,241, 3,241 and 3,238 flops) and all 21 of the top (four of
  5,194 flops on ``clk``, one of 89 on ``pclk``, and the 16 lane chains through the four lanes) shift a
  pattern through and out, 72,709 flops in all.
- Four-state reset: the tests both, core_first, apb_first, core_reset and apb_reset pass on the RTL and on
  the final netlists, each with the 23 SRAMs started unknown.
- Flat timing of the top with its four lanes' netlists and SPEF (``flat``) and of the top on the lanes'
  views (``views``), in ps:

  ====== ====== ====== =========== ========= ============
  Mode   Corner Timing Setup WNS   Hold WNS  TNS
  ====== ====== ====== =========== ========= ============
  func   slow   flat   +16.1       +16.9     0
  func   slow   views  +16.7       +20.0     0
  func   fast   flat   +209.5      +4.1      0
  func   fast   views  +201.6      +4.1      0
  shift  slow   flat   +200.9      +16.9     0
  shift  fast   flat   +485.5      +4.1      0
  ====== ====== ====== =========== ========= ============

  The worst setup path runs from the crossbar's held beat into lane 0's inbound register
  (``u_xbar.g_held[3].beat[267]`` to ``u_lane0/u_inbound.pin_length[10]``), the worst hold path into the
  refill staging SRAM's ``wd_in[155]``, the path on which sign-off reads +1.5 ps.
- SLVT share: lane 2.9% (1,655 of 57,951 cells), top 11.4% (12,526 of 109,980), overall 5.6% (19,146 of
  341,784), against at most 35%.
- Measured floorplan: lane core 197.3 x 131.5 um, 53.6%, aspect 1.500, all 870 pins south; top die
  832.0 x 258.1 um, lanes in a row 2.2 um below the north edge, channels 10.10, 9.95 and 9.95 um, all
  2,557 pins south; each against the outlines fixed at freeze.

Hand-off files
--------------

``make handoff HANDOFF_RUN=release-2`` ran in the clean clone once the top's flow had ended (13:25 to 13:33
UTC, cores 6 to 13). It found the layouts and views of both levels up to date by their content stamps,
wrote the three Liberty views and the LEF of the top and the eight hand-off SDC files, read each SDC back
(every file passed: no warning, and no endpoint unconstrained that ``constraints/`` constrains), and wrote
``build/handoff/MANIFEST.tsv``: 24 files, 1,050.9 MB, each with commit ``95347cd`` and ``dirty`` at ``no``.

====================================== =========== ==============
File                                   Bytes       sha256 (first)
====================================== =========== ==============
``rsp_lane/rsp_lane.gds``              107,484,900 557170d24338
``rsp_lane/rsp_lane.lef``              136,217     949cee81f9eb
``rsp_lane/rsp_lane_slow.lib``         2,311,348   b24e60fac070
``rsp_lane/rsp_lane_typical.lib``      2,378,489   1eeced8a5c81
``rsp_lane/rsp_lane_fast.lib``         2,411,370   7ef6c133f126
``rsp_lane/rsp_lane.v``                23,145,039  fd7943cbfbb8
``rsp_lane/rsp_lane_slow.spef``        74,660,924  c014401af661
``rsp_lane/rsp_lane_fast.spef``        74,660,924  c014401af661
``rsp_lane/rsp_lane_func_slow.sdc``    252,515     a3132c99ac4e
``rsp_lane/rsp_lane_func_fast.sdc``    252,515     59e1eaf45f21
``rsp_lane/rsp_lane_shift_slow.sdc``   252,518     3d2b25e5702e
``rsp_lane/rsp_lane_shift_fast.sdc``   252,518     81e145600145
``rsp_top/rsp_top.gds``                316,548,692 7dcc253d3a36
``rsp_top/rsp_top.lef``                405,964     107ae8098777
``rsp_top/rsp_top_slow.lib``           6,671,730   5460ca571ffa
``rsp_top/rsp_top_typical.lib``        6,796,683   092250f325cf
``rsp_top/rsp_top_fast.lib``           6,829,332   ce117b6cfc2f
``rsp_top/rsp_top.v``                  41,018,653  53b937a320f4
``rsp_top/rsp_top_slow.spef``          190,646,264 ff31214c442a
``rsp_top/rsp_top_fast.spef``          190,646,264 ff31214c442a
``rsp_top/rsp_top_func_slow.sdc``      779,987     4b8d858bbde0
``rsp_top/rsp_top_func_fast.sdc``      778,041     a8f529904834
``rsp_top/rsp_top_shift_slow.sdc``     779,990     27b996717712
``rsp_top/rsp_top_shift_fast.sdc``     778,044     ce6883218d66
====================================== =========== ==============

The two SPEF files of a level are the same bytes, since the kit has one set of extraction rules. The views
check (``make check-views``, added after the release commit and run at ``faf27c5`` on these files, the
same bytes in the work tree) passed on both levels::

   PASS ports: 870 port bits of the netlist against the LEF and three views
   PASS outline: SIZE 199.422 x 133.650 um, 870 signal pins
   PASS arcs: 5214 arcs to the clock pins found in three views, none on 1 ports held constant or unread
   PASS corners: 1672 delay tables compared (least value, fast < typical < slow)
   PASS views of rsp_lane
   PASS ports: 2557 port bits of the netlist against the LEF and three views
   PASS outline: SIZE 832.032 x 258.120 um, 2557 signal pins
   PASS arcs: 14994 arcs to the clock pins found in three views, none on 57 ports held constant or unread,
   no hold arc on presetn, rst_n (maximum delay alone)
   PASS corners: 3372 delay tables compared (least value, fast < typical < slow)
   PASS views of rsp_top

and ``make check-views-bad`` failed each of its five cases with the expected message. The port-slack report
(``make port-slack``, at ``a83924c`` on the same files) is in ``doc/integration.rst``, section Hand-off
constraints.

Power
-----

``make power`` on the final netlists (the same figures as the work tree's run on the same bytes), at the
typical corner with extracted wires and without glitches. Every figure is an estimate: T the typical corner
only, S the SRAMs' typical-only views, D the top's 225,176 decoupling cells without a Liberty view.

================ =========== =========== =========== ============== =========== ===========
State            Cells (mW)  SRAMs (mW)  Total (mW)  Clock network  Cells of    Total of
                 [T D]       [T S]       [T S D]     (mW, share)    full load   full load
================ =========== =========== =========== ============== =========== ===========
full load        180.154     80.044      260.198     41.886, 16.1%  100%        100%
one lane busy    56.520      22.252      78.773      14.632, 18.6%  31.4%       30.3%
idle             1.847       2.965       4.811       1.323, 27.5%   1.0%        1.8%
================ =========== =========== =========== ============== =========== ===========

- Idle: no SRAM enable rises (0 of 27 pins); standard cells at 1.0% of full load's (limit 15%): pass.
- One lane busy: 30.3% of full load (limit 45%): pass.
- Clock ahead of the eight root gates at idle: 543.9 uW [T] (the ``clk`` port's net 4.4, 53 buffers 536.4,
  the gates 3.1), 29.4% of the idle standard-cell power and 11.3% of the idle total.
- The top's hold buffers at full load: 11,353 cells (11,180 named ``hold*``), 0.888 mW [T], 1.8% of the
  top's 50.052 mW of standard-cell power.

What is open
------------

Release 1.0 has no pending row: ``signoff/pending`` does not exist, and both levels pass every check that
applies. What it leaves open, none of it judged by the sign-off command:

- The root gates stand toward their lanes, not beside the ``clk`` entry as the plan lays out, since their
  enables are fed through logic; the clock ahead of them draws 0.54 mW at idle, 29% of the idle
  standard-cell power, which stays at 1.0% of full load's.
- The top keeps 11,180 hold buffers, 6,985 of them on its inputs, where the lanes' insertion delay sets
  the derated spread that each input must cover (``runs/top_hold_buffers.rst``).
- The top's hold slack at the fast corner is +1.5 ps, on one path into an SRAM data pin.
- Latency sits at its limit of 20 cycles; the RTL runs at window depths 4 and 8 only.
- The IR figures assume the bump array's origin at (25, 25) um.
- The power figures are estimates (typical corner, typical-only SRAM views, decoupling cells without a
  Liberty view).
- The top's own LEF and Liberty views are checked for form and corner order, but not timed against its
  layout.

Release note
------------

Release 1.0 of Valaam-RSP holds the RTL frozen at ``71461f2``, its testbench and models, the layout flow
of the lane partition and the top level with their constraints, the sign-off configurations on the
specification's corrected limits, and the project's own checks. One clean ``make signoff`` (release-2,
184 minutes) builds both levels from the RTL and signs them off: ``SIGNOFF PASS`` on the lane (27 checks)
and on the top (28 checks), with every own script passing. ``make handoff`` gives integration the GDS,
LEF, Liberty views at three corners, netlist, SPEF and stand-alone SDC of each level with a manifest;
``doc/integration.rst`` is the guide to them. The open points above are the known limitations.

After the release
-----------------

The commits after ``95347cd`` change no design, constraint or layout stage. They add the views check
(``faf27c5``) and the port-slack report (``43922fe``), read a routed level at one corner through one
procedure in the hand-off SDC stage and the port-slack report (``a83924c``), and run the timer sessions of
the hand-off SDC check, flat timing and the floorplan measurement through one helper. On the release's
files in the work tree, the eight hand-off SDC files came out the same bytes after each change and passed
their read-back, ``make handoff-sdc-bad`` failed all five cases, and flat timing (setup +16.1 ps, hold
+4.1 ps) and the measurement passed with the figures above. ci-8 ran ``.ci/run`` on ``a83924c``
(``runs/ci_flow.rst``).
