Top: early sign-off on the synthesized netlist
==============================================

``signoff run signoff/rsp_top.toml --early build/top/synth.v`` judges the top's constraints in both modes,
with the lanes as blocks.

The first run failed the sdc check. The locked limits give the functional budgets of the ``ing_``,
``axr_``, ``axw`` and ``apb_`` ports, but nothing for shift mode, the scan, test and reset ports, or any
port's driver and load::

   fail input_delay/func: scan_in[10], scan_in[11], scan_in[12] and 13 more: no [[timing.port]] gives input_ns
   fail driver/func: apb_paddr[10], apb_paddr[11], apb_paddr[2] and 1649 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

``signoff/rsp_top.toml`` now repeats the functional budgets for shift mode, gives the scan ports 250 ps,
the resets, ``scan_en`` and ``test_mode`` 0, and every port ``BUFx4_ASAP7_75t_R`` and 10 fF. The second run
passed::

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL rsp_top (not signed off)

The run took about five minutes on four cores.
