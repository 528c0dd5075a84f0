Coverage: first runs
====================

The sign-off command's coverage check was run on both levels with
``signoff run signoff/NAME.toml --only coverage``. It builds the RTL with line and branch coverage, runs the
twelve bench runs, and needs 90% of lines and 90% of branches at each level.

The first run could not give a figure
-------------------------------------

On the committed bench, ``+test=errors`` failed in the coverage build (``build/bench/top-cov-before``)::

   CHECK FAIL at cycle 2874: APB read of unmapped 0x01c: no pslverr

A print in a copy of the APB slave showed that its register decode still held its first value when an
unmapped address arrived. The bench wrote the APB pins through its interface handle from the class, and
in this build the design's decode was not evaluated again after such a write, the same fault that the
ingress pins had shown in Verilator (runs record "Testbench: first runs on the whole design"). The bench now drives the APB pins from module
variables that copy the class's values 1.5 ns after each ``pclk`` edge, and the errors run passes in the
coverage build. The "before" figures below are from the committed bench with only this change
(``build/bench/top-cov-base``, ``build/bench/lane-cov-base``).

Figures
-------

================ ======================== ======================== ==========================
Level            Before                   After                    Run (after)
================ ======================== ======================== ==========================
top, lines       98.5% (1,803 of 1,830)   99.8% (1,811 of 1,814)   ``build/bench/top-cov7``
top, branches    97.6% (743 of 761)       99.6% (749 of 752)
lane, lines      99.6% (832 of 835)       100% (835 of 835)        ``build/bench/lane-cov7``
lane, branches   98.6% (343 of 348)       99.7% (347 of 348)
================ ======================== ======================== ==========================

Both levels were above the bar of 90% before. The gain comes from these bench cases:

======================================================= ==============================================
Case                                                    Reached
======================================================= ==============================================
stalled writes while fragments pile up in every slot    the lane writer's burst queue (both levels)
APB transfers back to back, ``apb_psel`` held           the APB slave's wait for a falling acknowledge
APB writes that start as ``rst_n`` falls                both exits of the APB slave on a core reset
                                                        seen mid-access
``SGL_SHIFT`` values 5 and 63                           the out-of-range shift taken as 18
a fragment past the last of 16,384 entries              the segment stage's split at the last window
======================================================= ==============================================

Exclusions
----------

Nine points of the top are left out in ``signoff/rsp_top.toml``, each with its reason there. The
directory grants the slot allocator in the cycle that it asks and returns its read in the next cycle, so
the allocator's conditions on the grant and the read always hold; its state register takes only its six
named states; and in the APB slave's response state the master is never in a held setup phase. An
exclusion matches source text, so a condition's branch is left out whole, both arms. The lane has no
exclusion.

What stays uncovered
--------------------

=================================== =========== ========================================================
Point                               Level       Why
=================================== =========== ========================================================
``rsp_apb_regs.sv:172``, else       top         The APB slave would wait a second ``pclk`` cycle for the
                                                acknowledge to fall. The acknowledge falls within three
                                                ``clk`` cycles of the request, so at the specified clocks
                                                it is never seen high for two ``pclk`` edges.
``rsp_lane_segment.sv:587``, else   top, lane   A fragment back from a window request would wait in its
                                                ready state. It becomes ready in the cycle after a
                                                lengths write or a stage 9 decision, both in the write
                                                slot, and nothing enters stage 8 while it waits, so it
                                                resumes at once. No input reaches the arm, but an
                                                exclusion by its text would also leave out line 255,
                                                which is covered.
``rsp_slot_alloc.sv:383``, if       top         A stream that holds a reserved slot would find its own
                                                queue pair already installed. Only that stream installs
                                                its queue pair, so no legal input was found that
                                                reaches it; this is reasoning, not a proof.
=================================== =========== ========================================================

These reasons come from reading the RTL. The check gave no toggle item at either level. The runs after
used the bench of commit ``8563a66``, and gave the same figures as on ``ae01e62``.
