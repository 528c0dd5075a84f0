RTL freeze
==========

The RTL is frozen at commit ``71461f2``. From this commit on, a change to ``rtl/`` needs a reason from a
sign-off report, a review finding or a failing test, written in its commit message.

The freeze follows the first full pass of both levels to GDS. These runs called for two RTL changes, and
both came before the freeze:

============ ===================================================================================
Commit       Change and the run that called for it
============ ===================================================================================
``c230ee2``  The carry-tree adder, written out in four lane units, became one function in
             ``rsp_pkg``. Same logic, 50,381 synthesized lane cells (50,453 before), all bench runs
             pass.
``71461f2``  ``presetn`` also reaches ``clk`` through a synchronizer, and the core side of the APB
             crossing takes no request while it is low. The four-state reset run on the placed
             netlists had shown the core leaving reset before the APB reset acted, with the APB
             side's request register still unknown (run record "Four-state reset simulation: first
             runs").
============ ===================================================================================

Every later layout and sign-off run named in the README was made from this RTL. The bench, the mutant and
coverage checks and the testbench guide went on changing after the freeze, without any change to
``rtl/``.

The outlines fixed at the same time are in `Valaam-RSP plan`_, section Outlines at RTL freeze: the lane
199.4 x 133.7 um (core 197.3 x 131.5 um) and the top 832.0 x 258.1 um.

Open at the freeze
------------------

One finding of these runs was not taken into the RTL. Each root gate's enable flip-flop is fed through
about 300 ps of logic (``lane_busy`` and the other gate terms in ``rsp_top``), where the plan feeds it from
a balanced register with no logic between. With the flip-flop clocked at the clock pin, ahead of the tree,
the top missed setup by 193 ps (run top-11). The layout therefore leaves the root gates where the tree
builder puts them, toward their sinks, and places each enable flip-flop beside its gate (run top-12), which
closes at +0.3 ps. The root gates do not stand beside the ``clk`` entry as the plan lays out. A registered
gate term needs the enables one cycle earlier and was not made before the freeze.

.. _Valaam-RSP plan: ../doc/plan.rst
