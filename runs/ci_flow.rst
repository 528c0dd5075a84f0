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
