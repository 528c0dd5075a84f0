Hand-off files: first collection
================================

Run handoff-1 collected the hand-off files of the routed lane of run lane-8b and the routed top of run
top-15 with ``make handoff CPUS=12-13 THREADS=2 HANDOFF_RUN=handoff-1``, at commit ``6883206`` with a
clean work tree. The build folder held a copy of those runs' final files in the usual layout, so make
found the layouts, GDS and views up to date by their content stamps and wrote only the eight hand-off SDC
files. The run took 9 min 47 s on two cores of a loaded machine, most of it in the SDC read-backs.

Files
-----

``build/handoff/MANIFEST.tsv`` lists 24 files, 1,043.9 MB in all, each with ``dirty`` at ``no``:

================================= =========== ============== ===============================
File                              Bytes       sha256 (first) Note
================================= =========== ============== ===============================
``rsp_lane/rsp_lane.gds``         107,484,900 557170d24338   read by top-signoff-5
``rsp_lane/rsp_lane.lef``         136,217     949cee81f9eb   read by top-signoff-5
``rsp_lane/rsp_lane_slow.lib``    2,311,348   b24e60fac070   read by top-signoff-5
``rsp_lane/rsp_lane_typical.lib`` 2,378,489   1eeced8a5c81   read by top-signoff-5
``rsp_lane/rsp_lane_fast.lib``    2,411,370   7ef6c133f126   read by top-signoff-5
``rsp_lane/rsp_lane.v``           23,145,039  fd7943cbfbb8
``rsp_lane/rsp_lane_slow.spef``   74,660,924  c014401af661   the fast file is the same bytes
``rsp_top/rsp_top.gds``           317,881,044 ce64ce50ce62   read by top-signoff-5
``rsp_top/rsp_top.lef``           405,964     107ae8098777
``rsp_top/rsp_top_slow.lib``      6,677,955   6f418da1737a
``rsp_top/rsp_top_typical.lib``   6,738,619   ef0ae2769923
``rsp_top/rsp_top_fast.lib``      6,828,061   20b09e8f00fe
``rsp_top/rsp_top.v``             40,331,095  23a0ab9f77ad
``rsp_top/rsp_top_slow.spef``     186,865,441 8ff19e38fa16   the fast file is the same bytes
================================= =========== ============== ===============================

"Read by top-signoff-5" means that the file has the hash that the top's whole run top-signoff-5 gives for
that input in its report, so the checks of that run apply to these bytes. The lane's netlist and the top's
netlist are those on which the own scripts of ``runs/own_scripts_fourth.rst`` ran.

A second call, ``make handoff HANDOFF_RUN=handoff-2`` at commit ``da4f242`` (11 min 24 s), wrote the eight
SDC files again after a change to their check, and all 24 files came out as the same bytes.

Hand-off SDC
------------

Each level has four files, ``func`` and ``shift`` at the slow and fast corners, with 904 input and 834
output delays on the lane and 3,330 and 1,776 on the top. The mean arrivals that they add are the same in
both modes:

======= ========= ========== ==========
Level   Clock     Slow (ps)  Fast (ps)
======= ========= ========== ==========
lane    clk       250.0668   151.1680
top     clk       639.2791   377.7886
top     pclk      321.5036   181.9335
======= ========= ========== ==========

The first call of ``make handoff``, at commit ``2239152``, stopped at the top's ``shift`` file at the slow
corner. The read-back in OpenSTA reported::

   Warning: There are 38005 unconstrained endpoints.
     apb_prdata[0]

These are the registers behind the top's clock gates and what they drive. In ``shift`` mode
``test_mode`` holds each gate's test enable at 1, and OpenSTA then passes no clock edge through the gate.
The same session on ``constraints/rsp_top.sdc`` lists the same 38,005 endpoints, so the fault is the
timer's reading and not the hand-off file. The check now reads the source constraints in a second session
of the same kind and fails only on an endpoint that the hand-off file leaves unconstrained and the source
constraints do not. All eight files then passed::

   handoff sdc [  70 s]: pass: no warning from the SDC or from check_setup; 38005 unconstrained endpoints,
   against 38005 under constraints/rsp_top.sdc; 12 kinds of cell without a timing view left as black boxes

The lane's files leave no endpoint unconstrained. ``make handoff-sdc-bad`` (3 min) fails each of the five
cases in ``tests/cases/handoff_sdc/`` with its stated reason, among them the case that sources the sign-off
procedures, which a session on this machine would otherwise read without a warning.

Port slack under both files
---------------------------

A router session outside the project read each level's final database and SPEF in ``func`` mode, once with
``constraints/`` on the built tree and once with the hand-off file of the same corner, and reported the
worst paths from the inputs and to the outputs (ps, ``constraints/`` then hand-off):

============= ================ ================ ================ ================
Level, corner Input setup      Input hold       Output setup     Output hold
============= ================ ================ ================ ================
lane, slow    92.8 / 112.2     21.6 / 41.0      25.8 / 27.7      66.9 / 75.5
lane, fast    250.4 / 261.7    6.9 / 18.2       112.2 / 117.2    36.8 / 37.8
top, slow     7.2 / 54.7       49.4 / 97.0      67.8 / 101.7     67.9 / 101.8
top, fast     196.7 / 222.9    12.4 / 38.6      248.2 / 266.5    31.9 / 41.4
============= ================ ================ ================ ================

The constraints count inputs from the late or early arrival of their reference register
(``g_stream[2].u_ingress.stage1[107]``, 591.7 to 686.8 ps at the slow corner on the top), the hand-off
files from the mean, so every input gains half that spread. This comparison is not part of any check.

Not checked
-----------

The top's LEF and Liberty views, the timing in the lane's typical view, the SPEF's values, the netlists
against the layout, and the hand-off SDC's slack against sign-off's are checked by nothing
(``doc/integration.rst``, section Checks of the hand-off files).
