Flat timing, first run
======================

``make flat-timing`` times the top's final netlist with the lane's final netlist in all four lane copies, each
level with its own extracted parasitics (the lanes' file is read once for each copy, by its instance path).
It runs one timer session for each mode (``func`` and ``shift`` of the top's constraints) and corner (slow and
fast cell libraries), with the clocks propagated through the built trees. Beside each flat session it times
the top's netlist on the lane's Liberty views of the same corner, which is how sign-off times the top. The
script reports setup and hold WNS and TNS, the worst path of the whole design, and the worst paths that cross
the lane boundary in each direction. It fails when the flat design misses setup at the slow corner or hold
at either corner.

The top's constraints derate only the top's own SRAM views. Flat, the script gives the lanes'
``fakeram_256x64`` and ``fakeregfile_64x64`` the same 10% derate that the lane's constraints give them.

Inputs
------

The first run took the final files of both levels, copied aside so that a later rerun of the flow could not
change them during the run. The script prints each input with its date and content hash.

=================================== ===================== ==============
File                                Written (UTC)         sha256 (first)
=================================== ===================== ==============
top ``final.v``                     2026-12-20 13:09      14974595e554
lane ``final.v``                    2026-12-20 12:31      5e2043e17d3d
top ``final_slow.spef`` (= fast)    2026-12-20 13:09      e9ca7e5d09af
lane ``final_slow.spef`` (= fast)   2026-12-20 12:31      6d3e91044fe5
lane ``rsp_lane_slow.lib``          2026-12-20 12:32      e650d25184fc
lane ``rsp_lane_fast.lib``          2026-12-20 12:33      f642373867a5
=================================== ===================== ==============

Flat, the design has 4,538,443 instances, of which about 4.1 million are fillers that the timer reads as
empty boxes. Each flat session took 30 to 40 seconds on two threads, each session on the views about 10.

Results
-------

===== ====== ====== ========== ========== ========= =========
Mode  Corner Timing Setup WNS  Setup TNS  Hold WNS  Hold TNS
===== ====== ====== ========== ========== ========= =========
func  slow   flat   -193.4     -2,915.2   8.6       0
func  slow   views  -193.4     -3,897.6   26.1      0
func  fast   flat   166.6      0          2.7       0
func  fast   views  163.7      0          3.3       0
shift slow   flat   180.7      0          8.6       0
shift slow   views  158.9      0          26.1      0
shift fast   flat   479.0      0          2.7       0
shift fast   views  476.2      0          3.3       0
===== ====== ====== ========== ========== ========= =========

All figures are in ps. Flat timing fails on setup in ``func`` at the slow corner, so the first run of
``make flat-timing`` exits 1. Hold is met in both modes at both corners. The rerun below, on the top's later
final layout, passes.

Worst paths across the lane boundary, in ``func`` (ps):

========= ====== ====== ====== ====== =====================================================================
Direction Check  Corner Flat   Views  Flat path
========= ====== ====== ====== ====== =====================================================================
inbound   setup  slow   -56.2  -55.6  ``u_xbar.select_stream[0]`` to ``u_lane0/u_inbound.pin_data[21]``
inbound   hold   slow   79.3   97.0   ``scan_in[16]`` to ``u_lane2/u_inbound.pin_data[54]/SI``
inbound   hold   fast   21.7   22.1   ``scan_in[5]`` to ``u_lane0/u_refill.refill_window[9]/SI``
outbound  setup  slow   -157.9 -158.8 ``u_lane0/u_writer.w_valid`` to ``u_clock_ctrl.lane_enable[0]``
outbound  hold   slow   26.3   26.1   ``u_lane0/u_writer.w_data[165]`` to ``u_write_arb0`` data entry
outbound  hold   fast   18.1   18.3   ``u_lane1/u_refill.refill_qpn[12]`` to ``u_refill.issue_qpn[12]``
========= ====== ====== ====== ====== =====================================================================

Diagnosis
---------

The two worst setup paths both end at a root gate's enable flip-flop. The whole design's worst path runs
from ``g_stream[1].u_ingress.busy_valid`` to ``u_clock_ctrl.lane_enable[0]`` (-193.4 ps), and the worst
outbound path from ``u_lane0/u_writer.w_valid`` to the same flip-flop (-157.9 ps)::

   646.7 ^ u_lane0/u_writer.w_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   717.5 v u_lane0/u_writer.w_valid$_SDFF_PP0_/QN
  1041.3 ^ u_clock_ctrl.lane_enable[0]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_R)
   946.6 ^ u_clock_ctrl.lane_enable[0]$_SDFF_PP1_/CLK   (909 + 37.6, clocked at the root)
  -157.9   slack (VIOLATED)

The enable flip-flop is clocked at the root, as the plan places it, so it captures about 610 ps before the
registers behind the tree launch. The plan feeds it from a balanced register one cycle earlier with no logic
in between, so that the lost insertion delay falls on a wire. Here about 320 ps of logic lies between the
lane's write-valid register and the enable flip-flop, so the path misses by 158 ps. The views show the same
miss, so the top's own sign-off would see it too. This is a design finding for the root-gate enable logic;
the script only reports it.

The views agree with the flat design on setup across the boundary to within 1 ps. On hold, the inbound scan
path at the slow corner is 17.7 ps better on the views than flat, and the whole design's worst hold at the
slow corner moves from 26.1 ps (views, an outbound write data path) to 8.6 ps (flat, the input
``ing_data[406]`` into ``g_stream[1].u_ingress.stage1[150]``). The port delays count from the mean clock
arrival at the registers, and flat that mean also takes in the lanes' 51,844 registers. A second session
on the same files timed this one path both ways: the mean arrival is 635.9 ps on the views and 615.9 ps flat,
the input's external delay starts from 588.1 and 569.7 ps, and its hold slack is 27.0 and 8.6 ps. Port paths
therefore shift by about 18 ps between the two timings, and the flat port slacks are not the figures that
sign-off judges.

Rerun on the top's final layout of 13:53
----------------------------------------

The top's flow was run again after the first run, and its final files were rewritten at 13:53 UTC (top
``final.v`` bbbe026fcc0d, ``final_slow.spef`` f43fe3fb92d2); the lane's files and views were unchanged.
``make flat-timing`` on those files passes.

===== ====== ================= ================= ================= =================
Mode  Corner Setup WNS, flat   Setup WNS, views  Hold WNS, flat    Hold WNS, views
===== ====== ================= ================= ================= =================
func  slow   -193.4 to 0.3     -193.4 to 0.3     8.6 to 17.5       26.1 to 29.3
func  fast   166.6 to 189.2    163.7 to 186.7    2.7 to 8.5        3.3 to 8.5
shift slow   180.7 to 203.6    158.9 to 183.3    8.6 to 17.5       26.1 to 29.3
shift fast   479.0 to 485.3    476.2 to 482.8    2.7 to 8.5        3.3 to 8.5
===== ====== ================= ================= ================= =================

Each cell gives the first run, then the rerun, in ps. Setup TNS is 0 in every session of the rerun. The
worst setup path still ends at a root gate's enable flip-flop, now from the crossbar's credit counter
(``u_xbar.credit[13]`` to ``u_clock_ctrl.lane_enable[3]``, +0.3 ps), so the logic ahead of the enable
flip-flops remains the design's tightest point. Across the boundary, the worst inbound setup path is +4.7 ps
flat and +5.2 ps on the views, the worst outbound one +13.4 and +12.5 ps, and the worst hold path at the
fast corner +27.7 and +31.3 ps (inbound scan). The flat whole-design hold at the slow corner (17.5 ps, the
input ``axr_rvalid``) again sits below the views' figure by the port-delay shift described above.

Bad input
---------

The script was run with the lane's parasitics cut to their first 20 MB. The timer read the cut file with only
a warning (``STA-3366 174504 nets have no parasitics``), and the script stopped on it::

   flat [   50 s]: FAIL 174504 nets without parasitics in .../bad/flat_cut/flat_func_slow.log

It now fails whenever more than 1,000 nets lack parasitics. The final files leave none without them. A
missing input (any netlist, parasitics file or view) fails before any session starts.

Not run
-------

The typical corner, crosstalk and the lane-internal paths against the lane's own sign-off run were not
compared. Setup in ``shift`` mode is shown, but its hold at the scan ports rests on the same port-delay
reference as above.
