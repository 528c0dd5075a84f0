CI flow from a clean build
==========================

``make ci-flow BUILD=build/ci2`` ran from an empty build folder on the RTL of that time. It synthesized and
placed the lane, ran the flow checks and the floorplan check, showed that check failing on two perturbed
inputs, and then ran the lane's equivalence and early sign-off beside the top's synthesis and early
sign-off, each on four pinned cores.

=============================================== ==========================================
Step                                            Result
=============================================== ==========================================
Lane synthesis                                  49,282 cells, 12,378 registers
Lane placement (slow corner, ideal clocks)      setup WNS +28.4 ps, TNS 0
Flow checks and floorplan check                 pass
Floorplan check on a pin moved north            fails, as it must
Floorplan check on a flipped SRAM               fails, as it must
Equivalence of the placed lane netlist          EQUIVALENT (exit 0)
Early sign-off of the lane (placed DEF)         SIGNOFF PARTIAL, 5 checks pass
Top synthesis                                   82,265 cells, 25,504 registers
Early sign-off of the top (synthesized netlist) SIGNOFF PARTIAL, 4 checks pass
Wall time                                       469 s
=============================================== ==========================================

The wall time was measured with ``/usr/bin/time`` on a shared machine with a load of about 9. Each early
sign-off takes about five minutes of it.

CI in nine parts side by side
=============================

Until commit ``4bda0fd`` (run ci-5), ``make ci`` ran two sign-off runs of the function checks, one a level,
with three cores each and no pinning, beside the flow on two sets of four cores. The run took 29 minutes in
a fresh clone, of which the top's function run was 29 minutes, and the top's mutant check alone 1,754 s.
The lane's function run ended after 12 minutes and the flow after 8, so for the rest of the run most of the
machine waited for the top's mutants on three cores.

``make ci`` now starts nine parts at once, each on its own cores, and its closing line counts all nine. A
part that does not run, because the one it needs failed, counts as failed.

=================================================== ============== ======================================
Part                                                Cores (of 15)  Contents
=================================================== ============== ======================================
``place-lane``, then ``check-lane``,                0-3            the lane through placement, its flow
``check-lane-bad``, ``equiv-lane``, ``early-lane``                 and floorplan checks, the bad cases,
                                                                   equivalence and early sign-off
``early-top``                                       4-7            the top's synthesis and early sign-off,
                                                                   now from the start of the run
``function-lane``                                   8-11, -j 4     lock, design, bench, coverage, mutants
``function-top``                                    12-14, -j 3    lock, design, bench, coverage
``mutants-top``                                     0-14, -j 15    mutants
=================================================== ============== ======================================

The top's mutant check gets every core because its first part builds the mutated model on one core. In
ci-5 that took 11 minutes (read, mutation and the model's 420 s Verilator run), while the other parts ran.
Its mutant runs and proofs come after, when most of the other parts have ended. The sets are laid out for 15
cores and wrap around the cores that a run is given, so the same ``make ci`` runs pinned on fewer.

Measured run
------------

ci-6 ran ``.ci/run`` in a fresh clone of commit ``2af39dc`` with an empty ``HOME``, pinned to cores 8 to 14
(``taskset -c 8-14``), so on 7 cores and not 15, beside other runs on the machine (load 9 to 36, median 16).
It passed all nine parts in 25 min 56 s.

================== ============================ ==========================================
Part               ci-5, 15 cores               ci-6, 7 cores beside other runs
================== ============================ ==========================================
lane flow          8 min, with the top's early  13 min 38 s (placement 1 min 55 s, early
                   sign-off after placement     sign-off 10 min 18 s)
``early-top``                                   9 min 15 s
``function-lane``  12 min                       15 min 50 s
``function-top``   29 min, with the mutants     10 min 22 s
``mutants-top``    1,754 s, in the run above    1,548 s
whole run          29 min, 2 passed, 0 failed   25 min 56 s, 9 passed, 0 failed
================== ============================ ==========================================

The top's mutant check spent 4 minutes reading and mutating the RTL, 11 minutes in the single-core
Verilator run of the mutated model, 2 minutes compiling it and 9 minutes on its mutant runs with 7 cores. The
other eight parts ended within its first 16 minutes, so the wall time is that check's alone. On 7 busy
cores it was 26 minutes where ci-5 took 29 on 15, and on its own on the same 7 cores, earlier on a busier
machine, it took 29 minutes.

The 15-core layout was not measured, because cores 0 to 7 carry other runs. On 15 cores the mutant runs
get twice the cores, but the single-core part of the check stays. It took 11 minutes in ci-5 and 15 in
ci-6, and no run of CI can be shorter than that part and the compile and mutant runs after it.

A first attempt of the same run was stopped after 10 minutes, because the machine's free memory had
fallen to about 1 GB beside the other runs. Its six Verilator builds and the top's two mutant proofs were
running at once, and stopping it took the machine's use from 46.9 to 19.6 GB, so this run holds about
27 GB in its first minutes. ci-6 was started when the other runs held less than 15 GB, and at its lowest
point 2.8 GB stayed free.

Pre-landing run
---------------

ci-7 ran ``.ci/run`` in a fresh clone of commit ``ebe439d`` (release 1.0 with its records, all but the
README and the release record) with an empty ``HOME``, pinned to cores 8 to 14, from 12:37 UTC on
2026-12-21, beside the top's whole sign-off run of release-1 on all 15 cores. It passed all nine parts in
22 min 25 s (``9 passed, 0 failed``), the top's mutant check last. The machine held at most 38 GB in its
first minutes, the sign-off run included.

ci-8 ran ``.ci/run`` in a fresh clone of commit ``a83924c`` (release 1.0 with the views check and the
port-slack report) with an empty ``HOME``, pinned to cores 2 to 14, from 15:15 UTC on 2026-12-21, on
another machine than ci-7, beside the top's whole sign-off run of release-2 (then in its two timing audits,
which hold one core each). It passed all nine parts in 15 min 50 s (``9 passed, 0 failed``), the top's
mutant check last. The machine kept at least 21 GB free during its first ten minutes.

ci-9 ran ``.ci/run`` in a fresh clone of commit ``4ec0f50`` (the release's records, the views check, the
port-slack report and the shared helpers) with an empty ``HOME`` on all 15 cores of an otherwise idle
machine, from 16:36 UTC on 2026-12-21. It passed all nine parts in 14 min 56 s (``9 passed, 0 failed``).

ci-10 ran ``.ci/run`` in a fresh clone of commit ``1f81d4f`` (the clock trunk) with an empty ``HOME`` on
all 15 cores from 22:11 UTC on 2026-12-21, beside the clean run release-3 of the same commit, which was then
building both levels. It passed all nine parts in 12 min 42 s (``9 passed, 0 failed``).

ci-11 ran ``.ci/run`` in a fresh clone of commit ``3e905a1`` (the records of top-25 and its pending rows)
with an empty ``HOME`` on all 15 cores from 00:04 UTC on 2026-12-22, beside the top's whole sign-off run of
top-25 on 12 threads. It passed all nine parts in 16 min 44 s (``9 passed, 0 failed``).
