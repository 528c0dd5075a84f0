Lane: full sign-off
===================

``signoff run signoff/rsp_lane.toml`` ran every check of the lane in both modes, on four cores, first on the
lane of ``runs/lane_routed.rst`` (run lane-signoff-1), then on the lane with denser SRAM straps and the
buffered clock trunks (run lane-signoff-2), and last on the lane with straps every 2.7 um (run
lane-signoff-3, lane-8b of ``runs/grid_sizing.rst``).

First run
---------

Run lane-signoff-1 took 71 minutes and ended ``SIGNOFF FAIL``: 24 checks passed, and structure, ir,
coverage and record failed. Timing passed in both modes at both corners, with setup slack +37.7 ps and hold
slack +9.5 ps on the sign-off's own extraction, 2 to 9 ps better than the flow's own figures. DRC passed on
56 of the 280 windows (25,645 markers in the 11 rules that stock blocks also break are not judged), and LVS
passed with the SRAMs as black boxes.

=========== ======================================================================================
Check       Item that failed
=========== ======================================================================================
ir          ``drop/VDD: 1.0784 % (at most 0.4), 7.55 mV at u_cursor.u_file.u_macro (48.51, 118.464)``
            and ``drop/VSS: 1.1133 %`` at the same place
structure   ``unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode``
coverage    ``run test=errors of rsp_tb does not pass: BENCH FAIL APB read of unmapped 0x01c: no pslverr``
record      ``runs/signoff.csv has no row for rsp_lane: run once with --record, and commit it``
=========== ======================================================================================

The drop sits at the cursor register file, the narrowest SRAM (8.36 um). The M5 straps over the SRAMs
stood 5.4 um apart, so the file's M4 supply straps met one or two pairs for its 3 mW. The straps over the
SRAMs now stand 1.08 um apart. The lane's ``test_mode`` port has no load because the lane holds no clock
gate (its clock is gated at the top's root), so the port is either listed under ``[[allow]]`` with that
reason or dropped from the lane's interface. The ``errors`` run fails in the bench on an APB read that the
top answers, not in the layout. The record check needs the run's figures in ``runs/signoff.csv``, which the
second run writes.

Second run
----------

Run lane-signoff-2 (``--record``, which wrote the lane's rows of ``runs/signoff.csv``) took 57 minutes on
the lane of run lane-7 and ended ``SIGNOFF FAIL``: 25 checks passed, and structure and ir failed. The
bench's ``errors`` run passed again on the RTL and bench of that time, so coverage passed::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 0.44029 % (at most 0.4), 3.08 mV at sram_clock7600 (50.976, 102.06)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 56 of the die's 280 windows; --seed draws others
           note: 25850 markers lie in 11 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL rsp_lane (not signed off): 25 passed; failed: structure, ir

======================= ===================== =====================
Figure                  lane-signoff-1        lane-signoff-2
======================= ===================== =====================
Setup slack             +37.7 ps              +46.0 ps
Hold slack              +9.5 ps               +11.0 ps
Drop, VDD               1.078%                0.378%
Drop, VSS               1.113%                0.440%
Power (TT, workload)    51.51 mW              51.54 mW
DRC (judged rules)      0                     0
Cells, synthesized      50,376                50,376
Cell area               9,012 um2             9,079 um2
======================= ===================== =====================

The denser straps over the SRAMs took the drop at the cursor file from 1.1% to 0.38%. The VSS drop now
peaks at the buffer that clocks the cursor file (``BUFx16f``), in the short rows under the SRAM band, 0.04
points over the lane's share. The next step there is a smaller buffer for the SRAM clocks or M5 straps in
the rows under the band. The ``test_mode`` port stays unread.

Third run
---------

Run lane-signoff-3 (``make signoff-lane SIGNOFF_RECORD=--record``) took 56 minutes on the lane of run
lane-8b, built by the scripts of commit ``18b7246`` from the RTL of commit ``71461f2``, with the
``[[allow]]`` entry for ``test_mode`` in place. It ended ``SIGNOFF PASS``::

   PASS  slack        36 of 36 items passed, 792 s
   PASS  ir           2 of 2 items passed, 2213 s
   PASS  drc          3 of 3 items passed, 3122 s
   PASS  mutants      2 of 2 items passed, 3367 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsp_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

======================= =====================
Figure                  lane-signoff-3
======================= =====================
Setup slack             +49.6 ps
Hold slack              +7.5 ps
Drop, VDD               0.19%
Drop, VSS               0.31%
Power (TT, workload)    51.63 mW
DRC (judged rules)      0
Cells, synthesized      50,376
Cell area               9,076 um2
Wire length             393,225 um
======================= =====================

The worst drop now lies at the SRAM clock buffers under the cursor file on VSS (2.17 mV) and at the cursor
file itself on VDD (1.34 mV). Hold slack is 3.5 ps lower than in run lane-signoff-2, on a lane whose flow
read +7.0 ps at the fast corner. The run wrote the lane's rows of ``runs/signoff.csv`` again.


Fourth run
----------

Run lane-signoff-4 is the lane's whole run inside release-2, the clean ``make signoff`` of release 1.0
(commit ``95347cd``), on cores 0 to 5 beside the top's flow, from 13:19 to about 13:53 UTC (1,996 s by its
own clock). The clean clone rebuilt the lane of run lane-8b byte for byte, and the run ended as
lane-signoff-3 did:

    SIGNOFF PASS rsp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with the same figures (setup +49.6 ps, hold +7.5 ps at the fast corner, drop 0.31%, 51.63 mW), so its
record left the lane's rows of ``runs/signoff.csv`` unchanged. Its verdicts stand in
``runs/release_1_0.rst``.
