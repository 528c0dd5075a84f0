Bad inputs as committed cases
=============================

The bad inputs of the project's own checks used to be made by edits inside the Makefile and the scripts:
``--perturb`` options built into the floorplan check, a sed command in ``check-bumps-bad``, and Perl and sed
commands in ``scripts/scan_shift_bad.sh`` and ``scripts/reset_sim_bad.sh``. Each edit is now a case file
under ``tests/cases/`` (``tests/README.rst``), whose first lines say what it breaks, which check must fail
on it and the message that the check must print. The targets read the cases from there and pass only when
the check fails on every case with that message. Before, any non-zero exit counted, a crash included.

Runs
----

Each bad target ran once on the code before the change and once after it, on the lane placed from this
checkout (``make place-lane``), the top's placed netlist and final DEF of top-15 (copied read-only into this
build folder) and the RTL, on cores 8 to 14. The good inputs passed the same checks: the floorplan check
on the placed lane, ``make check-bumps`` on the top's final DEF, ``make scan-sim-lane`` (4 chains, 12,961
flops), ``make scan-sim-top`` (21 chains, 72,709 flops) and ``make reset-sim`` (5 tests).

==================================== =========================================================================
Case                                 Message of the failing check, the same before and after
==================================== =========================================================================
``floorplan/lane_pin_north``         ``FAIL 869 signal pins on the south edge, not: aw_address[0]``
``floorplan/lane_macro_flipped``     ``FAIL u_address.u_even.g_256x64.u_macro pin edge faces 6 um of channel,
                                     blocked by u_cursor.u_file.u_macro``
``floorplan/lane_core_halved``       ``FAIL utilization 1.053 within 0.40 to 0.57``, and the five SRAMs
                                     outside the core
``floorplan/lane_layers_to_m8``      ``FAIL signal layers M2-M8 end at or below M6``
``bumps/point_off_strap``            ``FAIL VDD point (0.5, 19.0) on M9 lies on no stripe of its net``
``scan_shift/lane_enable_low``       ``SCAN chain 1 FAIL length 3241 inverted 1: 269 of 512 bits wrong``
``scan_shift/lane_link_broken``      ``FAIL chain broken in rsp_lane after
                                     \u_inbound.table_held_line[0][23]$_DFFE_PP_``
``scan_shift/top_lanes_crossed``     ``FAIL chain from scan_in[7] ends on scan_out[8], not on scan_out[7]``
``reset_sim/read_data_no_reset``     ``apb_prdata unknown at 60.300 ns``
``reset_sim/directory_valid_kept``   ``FAIL 0 window reads since the last core reset, one for each of the 4
                                     lanes expected``
``reset_sim/ready_no_reset``         passes, a known miss of the RTL run, reported and not judged
==================================== =========================================================================

The core and layer cases were options of the floorplan check that no target ran, and now run in
``make check-lane-bad`` too. The runs with a missing file, no simulator and a short time limit stay in the
two simulation scripts and failed as before.

The turned SRAM's case names the orientation that it sets, where the old option flipped whatever it found.
Its first version set FN, and the check then stopped, because the placed SRAM is already FN, so it was
changed to N. A case that changes nothing fails its target.
