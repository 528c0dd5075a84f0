Decoupling fill of the top's rows and the own scripts again
============================================================

The top's whole sign-off run of top-14 (top-signoff-4, ``runs/top_signoff.rst``) had not ended after five
hours. The database that the sign-off command reads for the top was 723 MB, and 2.6 million of its
instances were filler cells in the top's empty rows, which cover about four fifths of its core (19.6%
utilization, ``make measure``). The command sizes each step's memory from that database, so after the
deck's windows its steps on the top ran one at a time.

Change
------

The top's ECO stage takes out the fillers, adds its buffers and fills the rows again. For the top it now
fills with the kit's decoupling cells first (``DECAPx10``, ``x6``, ``x4``, ``x2`` and ``x1``, RVT) and
with the fillers only where those do not fit (``flow/eco_top.tcl``, read by ``flow/eco.tcl`` for the top
only). The lane is unchanged. The decoupling cells join the rails like the fillers, have no signal pins and
no Liberty, and their abstracts block Metal1 inside their outlines.

Run top-15 is top-14 with this fill (``make final-top CPUS=0-7 THREADS=8``: the top's ECO, final files
and GDS merge, 4 min 35 s):

============================== ===================== =====================
Figure                         top-14                top-15
============================== ===================== =====================
fill cells                     2,628,907             616,075
final database                 875 MB                405 MB
GDS with the lanes             459 MB                318 MB
cells, with lanes and taps     131,040               131,040
flow, after the ECO, SS        setup +0.4 ps         setup +0.4 ps
flow, final, FF                hold +10.1 ps         hold +10.1 ps
router markers, antennas       0, 0                  0, 0
============================== ===================== =====================

The same change was first tried in a scratch copy of the build of top-14, with the same figures.

Timing views
------------

``make views-top`` on top-15 (two threads) gave the same timer figures as on top-14: SS setup +11.1 ps and
hold +28.1 ps, TT +139.7 ps and +17.9 ps, FF +193.7 ps and +10.1 ps. The same make call rewrote the lane's
typical view, and ``make final-top`` before it the lane's slow and fast views, although the routed lane had
not changed: those rules followed the scripts' file dates, which a fresh checkout had made newer. The three
lane views were written again by hand from the same database into a scratch folder and are the same bytes
(sha256 ``b24e60fac070`` slow, ``1eeced8a5c81`` typical, ``7ef6c133f126`` fast). The GDS, views and
floorplan-check rules now carry content stamps like the layout stages. With them, make rebuilt the GDS and
views of both levels once, to the same bytes as before, and a second call after touching the scripts
rebuilt nothing.

Own scripts
-----------

Each script ran as ``make SCRIPT CPUS=13-14 THREADS=2``, beside the top's sign-off run top-signoff-5, with
the scan and reset netlists set to the final ones, on these files:

=================================== ===================== ==============
File                                Written (UTC)         sha256 (first)
=================================== ===================== ==============
top ``final.v``                     2026-12-21 05:30      23a0ab9f77ad
lane ``final.v``                    2026-12-20 17:37      fd7943cbfbb8
top ``final.def``                   2026-12-21 05:30      3b53995e66dc
lane ``final.def``                  2026-12-20 17:37      fce2da5def66
top ``final_slow.spef`` (= fast)    2026-12-21 05:30      8ff19e38fa16
lane ``final_slow.spef`` (= fast)   2026-12-20 17:37      c014401af661
top ``final.gds``                   2026-12-21 05:31      ce64ce50ce62
=================================== ===================== ==============

The top's netlist lists its fill cells, so it changed with the fill; its parasitics file changed in bytes
as well. The lane's files and the RTL are those of the third round, so ``scan-sim-lane`` and ``reset-sim``
(on the RTL) were not run again; their results in ``runs/own_scripts_third.rst`` stand for the same files.

===================== ======= ==============================================================================
Script                Verdict Result
===================== ======= ==============================================================================
``flat-timing``       pass    run flat-5: setup +17.5 ps flat (func SS, ``u_xbar`` to lane 0's inbound
                              register), +7.2 ps on the lane's views (``axr_rdata[67]``); hold +3.7 ps flat
                              at FF in both modes (``ing_data[812]`` to ``g_stream[3].u_ingress.stage1[44]``);
                              on the views the worst hold is +10.1 ps, on another path; 204 s
``scan-sim-top``      pass    21 chains of 72,709 flops, the four lanes' included, 62 s
``reset-sim-netlist`` pass    5 tests on the final netlists, 85 s in all
``slvt``              pass    lane 2.9%, top 8.0%, overall 4.6% of cells (limit 35%)
``measure``           pass    lane core 197.3 x 131.5 um at 53.6%, aspect 1.500, pins south; top die 832.0 x
                              258.1 um, channels 10.10, 9.95 and 9.95 um, pins south
``power``             pass    full load 257.7 mW (80.0 mW in SRAMs); one lane 77.5 mW, 30.1% (limit 45%);
                              idle standard cells 1.385 mW, 0.8% of full load's 177.7 mW (limit 15%), no
                              SRAM enable in the window; 749 s
===================== ======= ==============================================================================

Against top-14, flat setup and hold each read 0.1 ps lower; every other figure is the same. The decoupling
cells have no Liberty, so neither the power script nor the sign-off power and ir checks count their
capacitance or leakage. The power figures are at the typical corner, without glitches, on typical-only SRAM
views: estimates.
