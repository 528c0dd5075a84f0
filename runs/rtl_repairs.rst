RTL repairs after release 1.0: eight defects at the ports, their cases, and the layout of the repaired design
=============================================================================================================

Eight cases run from the ports against the RTL of commit ``4e3c392`` broke a rule of `Valaam-RSP
interfaces`_, of the requirements or of AXI4. This record gives, for each, the cause, the repair, the
bench case that fails on ``4e3c392`` and passes on the repaired RTL, and then the layout and sign-off of
the repaired design. The interface specification was brought to the repaired design in the same change.

.. _Valaam-RSP interfaces: ../doc/interface.rst

Defects and repairs
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 16

   * - Item
     - Cause
     - Repair
     - Files
   * - 1
     - A queued lookup result's distance from the head of a stream's four-entry result queue was taken in
       three bits, so after the queue wrapped a miss waiting at entry 0 behind head 3 counted as five
       ahead, and a later last-lookup hit of the same entry was trusted and marked its slot busy before
       the miss; the miss then waited for that slot for good.
     - The distance is taken modulo four. No other queue distance in the design is taken this way.
     - ``rsp_ingress``
   * - 2
     - The allocator latched a waiting INVALIDATE as its target in every idle cycle, also when it had
       chosen a stream's miss because an earlier INVALIDATE still drained; that pass ran as the second
       INVALIDATE and its fence ended the first drain.
     - Target and queue pair come from the same choice: an INVALIDATE is latched only when it may start.
     - ``rsp_slot_alloc``
   * - 3
     - A waiting INVALIDATE was cleared only while its APB request was still seen; after an APB reset it
       stayed up for ever, held every miss off and answered the next access with stale read data.
     - A cut INVALIDATE runs to its end and clears itself when taken; its taking answers no request, and
       the next access starts after it.
     - ``rsp_apb_regs``
   * - 4
     - With ENABLE at 0 ``ing_ready`` fell for every beat, so a fragment whose first beat was taken stopped
       half way and kept its slot busy.
     - Each stream counts at its pins the beats still owed to the open fragment and refuses only first
       beats while ENABLE is 0.
     - ``rsp_ingress``
   * - 5
     - A lane reported a fragment done when its last write left the lane, while its bursts could still wait
       in the write port; a queue pair moved to another lane could then write ahead of its older writes.
     - Each write port returns to each lane a pulse (lane input ``w_left``) for every burst whose address
       and last beat have both left the port, and the lane's writer holds each completion until every
       burst begun up to its line has left. The completion queue grows from 4 to 8 entries.
     - ``rsp_write_arb``, ``rsp_lane_writer``, ``rsp_lane``, ``rsp_top``, lane SDC
   * - 6
     - The merge of a held line took the held byte wherever the held mask was set, also where the next
       fragment had its own byte for the same address (overlapping segments).
     - The new fragment's own byte wins.
     - ``rsp_lane_residue``
   * - 7
     - The lane's inbound credits reserved a fragment-table entry for every granted beat; a credit takes
       four cycles round the crossbar and a two-beat fragment stays nine cycles in the table, so
       fragments of 33 to 64 bytes were taken 2.5 cycles apart.
     - The beat owed after a first beat of more than 32 bytes reserves no entry, an entry retiring in the
       cycle counts as free, and a registered count replaces the count of live flags.
     - ``rsp_lane_inbound``
   * - 8
     - The AXI valid registers took the synchronized core reset and fell three cycles after ``rst_n``.
     - Each request valid leaves the top through a gate of the ``rst_n`` pin; the constraints bound that
       path to one period and the port's budget.
     - ``rsp_top``, top SDC

Bench cases
-----------

Each case below is in the project's own testbench (``tb/README.rst``, table of runs). Each was run in
Verilator and in the four-state simulator on the RTL of ``4e3c392``, where it fails with the message given,
and on the repaired RTL, where every run of the bench passes (both simulators, run bench-rtl-repairs below).
On ``4e3c392`` the bench was run with one change beside the cases: ``rst_n`` reaches the design through a
module variable copied after each clock edge, since with item 8's gates the design's outputs depend on the
pin within the cycle, and Verilator did not converge with the pin driven straight from the bench's
interface.

.. list-table::
   :header-rows: 1
   :widths: 4 12 24 40

   * - Item
     - Run
     - Case
     - Failure on ``4e3c392``
   * - 1
     - ``evict``
     - ``miss_behind_busy_entry``
     - A, A, B, A on one directory entry (second pair): no progress after 4,000 cycles, bytes not written
   * - 2
     - ``errors``
     - ``invalidate_while_draining``
     - a byte of message 2 left on port 1 while a byte of message 1 was still owed
   * - 3
     - ``apb_reset``
     - ``apb_reset_over_invalidate``
     - ``SGL_SHIFT`` read 0x00000008 where 0x0000000c is expected; ``SGL_BASE_LO`` reads 0 after a write;
       with no access, traffic stops
   * - 4
     - ``errors``
     - ``enable_off_in_fragment``
     - the APB access to ``INVALIDATE`` never completed
   * - 5
     - ``evict``
     - ``move_after_invalidate``, ``move_by_rule_4``
     - message 2's byte left on the other port, and message 1's byte on port 0, while bytes of the
       message before were still owed
   * - 6
     - ``residue``
     - ``overlapping_segments``
     - 8 bytes at the overlap do not hold message bytes 16 to 23
   * - 7
     - ``rates``
     - ``two_beat_rate`` (``FIGURE two_beat_rate_pct``)
     - 80%: 64-byte fragments took 295 cycles where the specification gives 238
   * - 8
     - ``core_reset``
     - ``axi_valids_in_reset``
     - all six fall points (7% to 93% of a cycle): ``awvalid``, ``wvalid`` and ``arvalid`` high at the
       first three edges of the reset

A check added to every run: no byte of a queue pair leaves on any port or lane while an earlier byte of
that queue pair is still owed; before, the order was compared on one port only.

The ``STATUS.IDLE`` polling variant of item 4 opens the ``ENABLE`` case (commit ``fffdcf8``): ``ENABLE``
is written 0 after 3 of a fragment's 10 beats and ``STATUS`` is read until ``IDLE`` is 1, at most 10 times.
On the RTL of ``4e3c392`` (seed 1) it fails with "STATUS.IDLE still 0 after 10 reads with ENABLE at 0, 3 of
the open fragment's 10 beats taken"; on the repaired RTL ``IDLE`` reads 1 at the second read with the
fragment written whole. On ``4e3c392`` an earlier case of the same run fails first. With the lane's table
limit raised by one (a scratch copy), the bench still passed on 2 of 3 seeds of a four-stream stress case
that fills the table; the overflow was caught only by a scratch check, so the bench is weak there.

The lane's sign-off (lane-signoff-7) left one new survivor, mutant 104, ``u_inbound.table_room_retired``
stuck at 1. It changes a credit only in a state where the live table entries and the granted credits exceed
the table's depth by more than the owed beat, and that state needs a first beat straight after a first beat
of more than 32 bytes, which the top never sends. A stress case from the ports (eight queue pairs of lane 0
on all four streams, 96 fragments of 1 to 64 bytes a round, the write port held 200 to 300 cycles) held the
table full for 1,090 cycles and passed on the mutant as on the design; scratch display lines counted the
mutant-only state 0 times in all twelve runs. The case was not kept, since it catches nothing and took the
bench past its 40 s; the survivor stays, for a lane-level property.

The top's sign-off (top-signoff-10) met both mutant bars and left seven survivors. Five are those of
release 1.0's draw, answered or argued in the record of the second mutant runs (``runs/mutants_second.rst``).
Two were new, and the bench now catches both (top-function-1, ``runs/top_clock_balance.rst``):

- Survivor 21, the clock pin of write port 1's root gate inverted, clocks that port's registers on the
  falling edge. Every run now checks that each output changes only in the time step of a rising edge of its
  clock (commit ``50f6124``); a scratch copy of the RTL with the mutant fails all twelve runs with
  "axw1_bready changed 0.455 ns after a rising edge of clk, not at the edge".
- Survivor 98, ``stream_enable | (pin_remaining != 0)`` stuck at 1 in ``ready_idle_target`` (item 4), keeps
  an idle stream's clock gate shut when ``ENABLE`` falls, so its ``ing_ready`` stays high and a first beat
  is taken with ``ENABLE`` at 0. The ``ENABLE`` case offered a first beat on stream 0 only; it now offers
  one on every stream (commit ``afd15ab``), and a scratch copy with the mutant on stream 3 fails with "a
  fragment was taken on stream 3 with ENABLE at 0".

Latency after the repairs
-------------------------

With item 5 the lanes' clocks stop a few cycles later, and the bench's ``latency`` run read 21 cycles on the
first fragment of a back-to-back run. The header path takes a new fragment only in phase 0 of the lane's
slot phase, which toggled on every edge of the lane's gated clock and so stood at whatever parity the clock
had stopped on; the limit of 20 cycles from an idle state held for one parity only, in ``4e3c392`` too. The
phase now rests at 0 while every unit of the lane is idle (commit ``b236911``), and the run reads 20 cycles.

Layout of the repaired design
-----------------------------

Every run below was made in the work tree on 15 cores, from the repaired RTL, with the flow unchanged but
for the two constraints changes named. Slacks are the flow's, at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20

   * - Run
     - What
     - Result
   * - lane-9, top-26
     - repairs 1 to 6 and 8, trial
     - lane +30.6 / +10.7 ps; top setup -284.4 ps from ``rst_n`` through the valids' gates to the AXI valid
       ports: the pin's general bound of one period counts from its arrival at the mean clock arrival, and
       the port's 455 ps budget left the gate no time
   * - top-27
     - top-26 with the gates' path bounded to one period plus the port's budget (``constraints/rsp_top.sdc``)
     - +28.8 / +7.4 ps, 15,022 hold buffers; the crossings check passes the gates (``--only crossings``)
   * - top-28
     - top-27 with the ingress of ``4e3c392``, a probe of the hold buffers
     - 14,112 hold buffers: the ingress repairs are not their cause
   * - lane-10, top-29
     - all eight repairs
     - +16.0 / +12.1 and +28.3 / +3.2 ps; the bench's latency run read 21 cycles (section above)
   * - lane-11, top-30
     - with the lane's phase at rest
     - the lane's core grew to 198.1 x 132.0 um, since its floorplan sized it from the netlist; its
       sign-off (lane-signoff-6) failed the die-area goal (26,869 against at most 26,700 um2)
   * - lane-12, top-31
     - with the lane's core pinned to the frozen outline, 197.26 x 131.49 um (``LANE_CORE``); taken
     - lane +28.5 / +12.1 ps, 60,678 cells; top +32.7 / +7.3 ps, 12,498 hold buffers, 123,129 cells;
       0 router markers and 0 antenna faults at both levels

The top's hold buffers grew from 7,368 (top-25) to 11,900 to 15,000 in these runs. ``make
clock-classes`` on top-27 puts them on the ingress inputs (5,177, against 2,761 on top-25), the inputs with
the skid registers (3,230 against 2,115) and the ingress links into the crossbar (3,311 against 1,557),
while the hold slack before repair at those ends moved by a few picoseconds only. The top's tree came out
later against its lanes than on top-25 (README, section Toward release 1.1), and the repair on the global
routes, which reads the clock there, buffered more.

Sign-off and own scripts
------------------------

Lane-signoff-7, the whole sign-off of lane-12 (commit ``6f1819e``, 8 threads, 36 minutes, ``--record``):
``SIGNOFF PASS rsp_lane: 28 passed``; setup +48.9 ps at SS, hold +11.3 ps at FF and +28.9 ps at SS, IR drop
0.30%, die 199.4 x 133.7 um at 53.8% utilization, coverage 100% of lines and 99.7% of branches, mutants 28
of 30 and 16 of 20. Its figures are in ``runs/signoff.csv``. Lane-signoff-6, on lane-11, had failed only
the die-area goal.

Top-signoff-10, the whole sign-off of top-31 (12 threads, from 02:30 UTC), had passed lock, size,
design, structure, bench, placement, crossings, equiv, coverage, rtl, gatesim, grid, electrical,
parasitics, slack, corners, power, mutants, ir and macros, and failed none, when this record was written at
03:25 UTC; drc, lvs, routing, clocks, sdc, constrained, exceptions and goals had not reported. From its
timing reports: setup +8.0 ps at SS (``u_lane3`` into ``u_refill.issue_window[6]``), hold +2.4 ps at FF
(``ing_data[737]`` into ``g_stream[2].u_ingress.stage1[225]``) and +21.1 ps at SS; IR drop 1.03% (VDD) and
1.01% (VSS). The two hold items that stood pending for the trunk's extraction pass here and are off the
pending list.

Own scripts on the final netlists of lane-12 and top-31 (scripts-31): ``make measure`` passes (lane
199.4 x 133.7 um, top 832.0 x 258.1 um); ``slvt`` 8.2% overall; ``scan-sim-lane`` and ``scan-sim-top``
pass on 4 and 21 chains; ``reset-sim-netlist`` passes 5 tests (``reset-sim`` on the RTL of ``b236911``
too); ``power`` passes: full load 261.2 mW, clock network 41.96 mW at full load and 0.85 mW at idle, idle
standard cells 0.8% and one lane 28.3% of full load, the top's 12,720 hold-delay cells 0.96 mW.
``flat-timing`` fails (flat-6): setup +13.8 ps at SS, hold -24.8 ps at SS and -15.8 ps at FF on input ports
into the ingress streams, where the top's own timing views read +7.3 ps; the cause is the skew between the
top's registers and its lanes' (README, section Toward release 1.1).
