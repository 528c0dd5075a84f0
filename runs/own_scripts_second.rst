Own scripts on the resized grids
================================

The project's own scripts ran again on the final layouts with the grids of ``runs/grid_sizing.rst``: the
lane of run lane-8b and the top of run top-13, both from the scripts of commit ``c8bb4bf`` and the RTL of
commit ``71461f2``. Each script was called as ``make SCRIPT`` on three cores, with the scan and reset
netlists set to the final ones (``SCAN_LANE_NETLIST=build/lane/final.v SCAN_TOP_NETLIST=build/top/final.v``).
Each prints every input with its date and content hash.

=================================== ===================== ==============
File                                  Written (UTC)         sha256 (first)
=================================== ===================== ==============
top ``final.v``                       2026-12-20 17:50      713627c0a88d
lane ``final.v``                      2026-12-20 17:37      fd7943cbfbb8
top ``final.def``                     2026-12-20 17:50      7a6931f62565
lane ``final.def``                    2026-12-20 17:37      fce2da5def66
top ``final_slow.sp  ef`` (= fast)    2026-12-20 17:50      0a781cc005c2
lane ``final_slow.s  pef`` (= fast)   2026-12-20 17:37      c014401af661
=================================== ===================== ==============

Results
-------

===================== ======= ==============================================================================
Script                Verdict Result
===================== ======= ==============================================================================
``scan-sim-lane``     pass    4 chains of 12,961 flops shift through (3,241, 3,241, 3,241, 3,238), 21 s
``scan-sim-top``      pass    21 chains of 72,709 flops, the four lanes' included, 70 s
``reset-sim``         pass    5 tests on the RTL, no unknown control output, 23 SRAMs started at X
``reset-sim-netlist`` pass    5 tests on the final netlists, 10 to 13 s each
``power``             pass    full load 257.7 mW (80.0 mW in SRAMs); one lane 77.4 mW, 30.1% (limit 45%);
                              idle standard cells 1.385 mW, 0.8% of full load's 177.6 mW (limit 15%), no
                              SRAM enable in the window
``flat-timing``       fail    setup passes in both modes at both corners (worst +15.1 ps, func SS); hold
                              fails by 2.0 ps at FF in both modes (``axr_rdata[154]`` to
                              ``u_refill.return_data[154]``), +6.4 ps on the lane's views
``slvt``              pass    lane 2.9%, top 8.1%, overall 4.6% of cells (limit 35%)
``measure``           pass    lane core 197.3 x 131.5 um at 53.6%, aspect 1.500, pins south; top die 832.0 x
                              258.1 um, channels 10.10, 9.95 and 9.95 um, pins south
===================== ======= ==============================================================================

Flat timing miss
----------------

The failing path lies in the top alone, from the AXI read data input to its capture register, so the
lanes' wires play no part in it::

   func   fast  flat        206.6          0.0       -2.0         -2.2
   func   fast  views       198.8          0.0        6.4          0.0
   func  fast hold  flat  -2.0 axr_rdata[154] -> u_refill.return_data[154]$_DFFE_PP_/D
   func  fast hold  views 6.4 axr_rdata[154] -> u_refill.return_data[154]$_DFFE_PP_/D

The port budgets count from the mean clock arrival at the registers (``at_mean_arrival``). Flat, the mean
takes in the lanes' registers, whose clocks arrive later than most of the top's, so the input arrives at
another time than in the top's own run, and the hold check of this port path moves by 8.4 ps. The ECO's
hold margin of 5 ps at the routed top does not cover that. It is listed in the README as open: a larger
hold margin on the input ports in the ECO, or a reference pin among the top's own registers in the flat
run, is the next step. The first flat run (``runs/flat_timing_first.rst``) passed hold by 8.5 ps.

Power by gate
-------------

======================================== ====== ========= ========== ==========
Outermost clock gate                     Root   Registers Idle (uW)  Full (uW)
======================================== ====== ========= ========== ==========
``u_clock_ctrl.g_lane_gate[*].u_gate``   yes    51,844    23.7       76,010.1
``u_slot_alloc.u_gate``                  no     4,981     2.3        6,643.0
``g_stream[*].u_ingress.u_gate``         no     5,956     4.2        5,351.5
``u_clock_ctrl.g_write_gate[*].u_gate``  yes    6,492     2.4        4,679.1
``u_clock_ctrl.u_crossbar_gate``         yes    1,384     7.4        1,593.2
``u_directory.u_gate``                   no     570       0.3        778.8
``u_apb_regs.u_core_gate``               no     300       0.1        407.6
none                                     no     46        55.4       63.5
``u_clock_ctrl.u_refill_gate``           yes    1,056     3.2        3.2
``u_apb_regs.u_apb_gate``                no     80        0.0        0.0
======================================== ====== ========= ========== ==========

The figures are at the typical corner, without glitches, with the SRAMs' typical-only views, so they are
estimates.
