Lane port budgets
=================

The lane's port delays are the project's own choice, because the specification fixes only the top's. Every
lane data and control port is registered inside the lane, so each budget splits one core cycle of 909 ps
between the top's side of a path and the lane's side. Both sides also lose the 27 ps of setup uncertainty.
The delays count from the mean clock arrival at the lane's registers, as sign-off measures them.

The stage delays below are estimates for the slow corner with 5% derates. Clock-to-output and buffer delays
are read from the first placed lane reports of the flow (a scan flop gives 60 to 90 ps, a buffer stage 20 to
50 ps), so the 60 ps used below is the lightly loaded case. The wire delay of about 45 ps per 100 um of buffered wire is an estimate that the first placed top
must confirm.

Inputs
------

The top drives the inbound beats straight from its crossbar multiplexer, so an inbound input carries the
crossbar's select register, the select fan-out, the multiplexer and the wire to the lane.

==================================================== =========
Part of the path on the top's side                   Delay
==================================================== =========
Select register, clock to output                     60 ps
Select fan-out to about 330 multiplexer bits a lane  100 ps
Four-to-one multiplexer                              50 ps
Wire from the crossbar to lane 0, about 300 um       150 ps
Margin for skew and derates                          40 ps
Total                                                400 ps
==================================================== =========

You therefore give every lane data input an input delay of 500 ps, which leaves the top 100 ps of reserve.
The lane keeps 909 - 500 - 27 = 382 ps for its input buffer, the wire to its inbound register and that
register's setup. The refill entries and the credits come from registers of the top and take the same
budget, which is looser than they need.

The lane's reset comes from the top's per-lane reset register, with no logic in between. Clock to output
(60 ps), up to 300 um of wire (150 ps) and a margin of 40 ps give an input delay of 250 ps. The lane then has
632 ps to spread its reset over its registers.

Outputs
-------

A lane output must leave within 250 ps of the clock: 60 ps from clock to output, 40 ps for the output
buffer, about 100 um of wire to the south edge (50 ps) and a margin of 100 ps. The output delay is therefore
909 - 250 = 659 ps. The top keeps 632 ps for the wire to its write arbiter beside lanes 0 and 1 or 2 and 3
(at most 200 um, 90 ps), the burst arbitration and the setup of its AXI output registers.

Summary
-------

============================================= ============== ==============
Lane ports                                    Input delay    Output delay
============================================= ============== ==============
Inbound beats (``in_*``)                      500 ps         659 ps
Refill requests and entries (``refill_*``,    500 ps         659 ps
``entry_*``)
Writes (``aw_*``, ``w_*``)                    500 ps         659 ps
Status (``done_*``, ``lane_idle``,            none           659 ps
``error_*``)
Reset (``rst_n``)                             250 ps         none
Scan ports (``scan_in``, ``scan_out``)        500 ps         659 ps
``scan_en``, ``test_mode``                    500 ps         none
============================================= ============== ==============

``scan_en`` and ``test_mode`` get the data budget, because the top takes them from its pins (input delay 0)
and spreads them over all four lanes. Every minimum delay is 0. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 10 fF. In functional
mode ``scan_en`` and ``test_mode`` are held at 0 and in shift mode at 1, so their delays count only in the
flow, which leaves them free so that the shift paths get their hold repair.
