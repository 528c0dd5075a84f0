Lane: early sign-off on the placed DEF
======================================

``signoff run signoff/rsp_lane.toml --early build/lane/placed.def`` judges the constraints and the taps in
both modes.

The first run failed the sdc check, because the lane's configuration gave no port budgets, drivers or
loads::

   FAIL  sdc  12 of 20 items passed
     fail input_delay/func: aw_credit, entry_address[0], entry_address[10] and 446 more: no [[timing.port]] gives input_ns
     fail driver/func: aw_credit, clk, entry_address[0] and 448 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

The lane's port budgets are the project's own, so they went into ``signoff/rsp_lane.toml`` as the plan
derives them (500 ps in, 659 ps out, 250 ps on the reset, ``BUFx4_ASAP7_75t_R`` and 10 fF). The second run
passed every check that an early run makes::

   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   SIGNOFF PARTIAL rsp_lane (not signed off)

The run takes five to seven minutes on four cores, most of it in the exceptions and constrained checks.
