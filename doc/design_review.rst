Valaam-RSP design review
========================

The plan in `Valaam-RSP plan`_ was checked before design work by working concrete cases through it, step
by step. The cases covered ordinary traffic, limits, errors and mode changes, and the area, pin, timing,
power and IR budgets. Only faults that a failing case shows are listed. The plan was changed wherever a fix
is given, and no limit of the specification was eased.

Each row names the test or run that covers the case, and its result is recorded in the run records
(``runs/``). Bench runs are named by their ``+test`` argument, and the Murphi models by their file.

Findings of the first reading
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 25 20 12

   * - ID
     - Failing case
     - Severity
     - Fix, or why there is none
     - Test or run
     - Status
   * - DR-01
     - Queue pairs 0x000003 and 0x000203 share entry 1 of bank 1, and their fragments A1, B1, A2 on stream
       0 stopped the stream for good, because B1 could not evict A's slot while it held residue that only
       A2 would empty.
     - serious
     - A partial line is written at once unless the next fragment of its queue pair is already in the
       lane. Residue then holds unwritten bytes only while that fragment follows, and eviction never
       waits for later traffic.
     - ``model/ownership.m`` (two queue pairs, one entry, one slot, one stream, deadlock), ``+test=evict``
       (A1, B1, A2 with queue pairs that differ only in ``qpn[9]``)
     - passes: model and ``+test=evict`` (the bench first found the deadlock again, fixed)
   * - DR-02
     - Queue pairs 2, 4, 6 and 8 on the four streams all fall in bank 0, so each lane received a fragment
       every fourth cycle, half the required rate.
     - serious
     - A last-lookup register per stream skips the SRAM for a repeated queue pair and is cleared by any
       write to its entry. The full load is bank-balanced, and the plan states the sustained rate for
       distinct queue pairs.
     - ``+test=workload`` (each lane's fragment rate, fails below 100%), ``+test=rates`` (queue pairs in
       one bank, against the stated rate)
     - passes: ``+test=workload`` 100% a lane, ``+test=rates`` at the stated rate
   * - DR-03
     - A fragment of queue pair a waiting in the crossbar behind a 4,096-byte fragment found its slot
       evicted and refilled for queue pair b, and was placed through b's scatter list.
     - serious
     - A slot is busy from its registered directory hit until the fragment is done (its writes have left
       the write port, or it was discarded), and only a slot that is not busy is evicted.
     - ``model/ownership.m`` (a fragment waiting in the crossbar), ``+test=evict`` (more than 256 active
       queue pairs)
     - passes: model and ``+test=evict``
   * - DR-04
     - With the ingress region's root gate shut at idle, the first gated edge came at cycle 3, so either
       the first beats were lost or the first write left at cycle 21 or 22.
     - serious
     - The ingress registers, skid buffers, ``ing_ready`` and the directory read use leaf gates enabled
       by ``ing_valid`` and the stage-1 valid. The crossbar gate opens from a balanced sample of
       ``ing_valid``, and lane requests into gated regions are held until acknowledged.
     - ``+test=latency`` on the RTL and the final netlist (signoff gatesim check), the bench assertion
       that every accepted beat reaches the model, ``+test=idle`` with the idle power script
     - passes: ``+test=latency`` (20 cycles) on the RTL and, in the sign-off gatesim check, on the
       synthesized and final netlists; ``make power`` gives idle standard-cell power 0.7% of full load,
       no SRAM enabled, with 11,933 registers outside the root gates drawing 63 uW (``runs/power_first.rst``)
   * - DR-05
     - A core reset cut an AXI burst after 6 of 16 W beats with B and R responses owed, and a fragment in
       the first cycle after the reset hit a stale directory entry whose valid bit lived in SRAM.
     - serious
     - ``rst_n`` is also the AXI ports' interface reset, shared with the host fabric. The directory valid
       bits are flip-flops, and after a core reset each stream drops beats until the next first beat.
     - ``+test=core_reset``, four-state reset simulation with the SRAM models starting at X
     - passes: ``+test=core_reset``, and ``make reset-sim`` and ``make reset-sim-netlist`` with every SRAM
       starting at X (``runs/reset_x_first.rst``)
   * - DR-06
     - With ``apb_psel`` low through ``presetn`` the APB bank's gate never opened, so the bank was not
       reset and the next access after a reset in mid-access returned stale data.
     - serious
     - Every gate is open during its domain's reset and for a stretch after it. The APB bank's gate also
       opens while a request is outstanding, the synchronizers run on ungated clocks and the crossing is
       four-phase.
     - four-state simulation with ``apb_psel`` at 0 through ``presetn``, ``+test=apb_reset``
     - passes: ``+test=apb_reset``, and the four-state runs on the RTL and the routed netlists, after the
       APB reset was also synchronized into ``clk`` for the crossing's core side (commit ``71461f2``)
   * - DR-07
     - With window lengths [96, 0, 512], a 64-byte fragment at offset 64 sent bytes to the zero-length
       entry, and a 128-byte fragment over 40-byte segments needed four entries where two were read.
     - serious
     - Each piece makes its own pass through the compare and address stages at its own offset, and an
       entry of length 0 is never selected.
     - ``+test=refill`` (lengths [96, 0, 512], 40-byte segments, a 4,096-byte fragment over 16-byte
       segments, each against the model's memory image)
     - passes: ``+test=refill``
   * - DR-08
     - Fragments X (queue pair q), Z (r) and Y (q) at the two-cycle cadence lost X's last bytes, because Y
       read the residue before X's merge result existed and the write buffer held Z.
     - serious
     - The residue is read at stage 13 with residue-valid flip-flops, and forwarded from the last merge
       result and from the write buffer on a slot match.
     - ``model/lane_pipeline.m`` (two slots), ``+test=residue`` (q, r, q on one lane, destination 4 bytes
       past a line)
     - passes: model and ``+test=residue``
   * - DR-09
     - A lone 20-byte fragment that was not the last of its message stayed in residue with no bound on
       when it would be written.
     - serious
     - The fix of DR-01.
     - ``+test=residue`` and ``+test=latency`` (a lone short fragment, latency and memory image)
     - passes: ``+test=residue`` and ``+test=latency``
   * - DR-10
     - Registered ready at both ends of the lane boundary allowed one burst every three cycles on the write
       side and lost beats on the inbound side.
     - minor
     - The lane interfaces use valid and credit, with buffers sized to the round trip.
     - ``+test=rates`` (fragment rate, two lanes streaming long fragments into one write port, no beat
       lost)
     - passes: ``+test=rates`` (beat rate first 96%, fixed to 100%)
   * - DR-11
     - Refill entries written one at a time landed on header read cycles of the odd address SRAM.
     - minor
     - The refill unit writes an even and an odd entry into both address SRAMs in one free slot.
     - ``+test=refill`` (one slot refilled while other slots run single-beat fragments)
     - passes: ``+test=refill``
   * - DR-12
     - A full load of 1 to 32-byte fragments crosses a line in half the cases and needs 1.5 W beats a
       fragment, more than two write ports carry.
     - minor
     - Full load is 1-byte fragments at misaligned addresses, one AW and one W beat each.
     - ``+test=workload`` (each lane's fragment rate)
     - passes: ``+test=workload``
   * - DR-13
     - About 7,500 flip-flops and 4,000 hold buffers a lane put a 160 x 106 um outline near 60%
       utilization, and the top is likely 20,000 to 24,000 cells.
     - minor
     - The lane is planned at about 170 x 113 um and the die at about 720 um wide. Both outlines are fixed
       at RTL freeze from measured area.
     - cell count at first synthesis (signoff size check), the floorplan check on the placed lane
       (``scripts/check_floorplan.py``, run by ``make check-lane``)
     - closed with larger outlines: 12,961 lane registers; the outlines fixed at RTL freeze are 199.4 x
       133.7 um a lane and 832.0 x 258.1 um for the top (`Valaam-RSP plan`_, section Outlines at RTL
       freeze); the plan now counts 50,000 cells a lane and 75,000 for the top's own logic, as their first
       synthesis gave, and the size check passes at both levels (release-2)
   * - DR-14
     - Each rail's bumps reach the die once per 5,000 um2 through thin M9, so the top drops several percent
       on a plain mesh while a strapped lane drops about 0.2%, and a split of 0.8% lane and 1.6% top
       starved the top.
     - minor
     - The split is 0.4% lane and 2.0% top at full load. The M8 and M9 straps are sized from an IR run on
       the first placed top, with each bump entered as its pad footprint.
     - signoff ir check at both levels
     - closed: the lane drops 0.19% on VDD and 0.31% on VSS (lane-signoff-3, again in release-2), the top
       1.02% and 1.01% with each bump as four feed points a strap (top-ir-2, again in release-2), after the
       grids were sized again (``runs/grid_sizing.rst``)
   * - DR-15
     - The write side lacked a register where a lane net ends in the top, so a count of 19 cycles was
       really 20, with none in reserve.
     - minor
     - The top drives the lanes straight from the crossbar multiplexer, and the write arbitration feeds the
       AXI output registers directly, for 17 cycles.
     - ``+test=latency``
     - passes: ``+test=latency``, 20 cycles (lane 13 where the plan gave 12)
   * - DR-16
     - A registered ``scan_en`` inside a lane becomes a scan flip-flop and breaks the lane's chains.
     - minor
     - The clock, ``scan_en``, ``test_mode`` and the scan ports are not registered at the lane boundary.
     - scan shift simulation through every lane chain
     - passes: ``make scan-sim-lane`` and ``make scan-sim-top`` shift through all four lane chains and all
       21 top chains on the routed netlists (``runs/scan_shift_first.rst``)

Findings of the second reading
------------------------------

A second reading of the plan, after the fixes above, found five further cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 25 20 12

   * - ID
     - Failing case
     - Severity
     - Fix, or why there is none
     - Test or run
     - Status
   * - DR-17
     - A segment starts 8 bytes into a line and fragment F1 writes bytes 8 to 11 of it, and the next
       fragment's first line went out whole from the residue copy, rewriting bytes 0 to 7 of another host
       buffer and bytes 8 to 11 a second time.
     - serious
     - The residue holds only held bytes. Byte enables are set for a fragment's own bytes and for held
       bytes, and a byte that has been written once is never enabled again.
     - ``+test=residue``
     - passes: ``+test=residue``
   * - DR-18
     - A message of queue pair q ended in window 3, and the first fragment of the next message was placed
       through window 3 at message offset 0 instead of through window 0.
     - serious
     - A fragment marked last of its message drops the slot's window, and window 0 is read for the next
       message. The host may rewrite the list once it has the write responses of the previous message.
     - ``+test=refill``
     - passes: ``+test=refill``
   * - DR-19
     - Queue pairs A and B share a directory entry, and B's miss on stream 1 waited without bound while
       back-to-back fragments of A on stream 0 kept A's slot busy, stalling the bank's other lookups as
       well.
     - serious
     - The miss evicts A when it is decided and reserves A's slot; it is installed there once the slot
       is no longer busy, and every later lookup of that entry, A's included, waits until then. Lookups of
       other entries go on.
     - ``model/ownership.m``, ``+test=evict``
     - passes: model and ``+test=evict``
   * - DR-20
     - A fragment inside one segment that crosses a 4 KiB page is found to cross only at stage 12, after
       the next piece's two-cycle compare pass has begun, so the second page piece had no pass of its own.
     - serious
     - Stage 12 makes the second page piece and stalls the earlier header stages and the data while it
       does so.
     - ``+test=refill``, ``+test=random``
     - passes: ``+test=refill`` and ``+test=random`` (the page cut was first wrong, fixed)
   * - DR-21
     - Back-to-back one-byte fragments of one queue pair kept a line held from each fragment to the next,
       so the first byte waited for 32 fragments, about 64 cycles, far past the latency limit.
     - serious
     - A line is held for one following fragment only. A line that already holds bytes of an earlier
       fragment is written at once instead of being held again.
     - ``+test=latency``
     - passes: ``+test=latency``

Findings of the clock distribution reading
------------------------------------------

A reading of the clock trunk in `Valaam-RSP plan`_, section Clock distribution, worked through the platform's
Liberty tables, wire figures and layer rules, found six further cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 25 20 12

   * - ID
     - Failing case
     - Severity
     - Fix, or why there is none
     - Test or run
     - Status
   * - DR-22
     - The trunk's rule of twice the width and twice the spacing gives wires 0.064 um wide at 0.064 um on M6
       and M7. The platform's technology LEF allows only widths of 0.032, 0.16, 0.288, 0.416 and 0.544 um on
       those layers, and asks 0.072 um of spacing beside any wire wider than 0.033 um. The rule can't be
       drawn, so the router either leaves width errors that a stock block doesn't have or routes the trunk
       without the rule, and the level delays, which rest on 5.9 ohm and 0.20 fF per um, describe no wire
       that can be built.
     - serious
     - Use the narrowest legal wide wire, 0.16 um at 0.144 um spacing (twice the table's 0.072 um), about 2.4
       ohm per um, and work the levels and the latency again with its resistance and capacitance. It takes
       seven 0.064 um tracks, which fit between the top's M6 strap pairs (4.7 um free in every 5.4 um) and
       its M7 strap pairs (9.2 um free in every 10.8 um).
     - the trunk stage's report of each trunk net's rule and width, the router's markers on the trunk nets
       at detailed route, sign-off's drc and routing checks
     - fixed: the rule is 0.16 um wide at 0.144 um on M6 and M7 (section Clock distribution); run top-21
       routed the trunk under it with no router marker
   * - DR-23
     - The top's root gates stay in ``rsp_clock_ctrl`` beside the ``clk`` entry at about (416, 6) um, east of
       the cut at 372.9 um, so they all hang from tap 2 at (477.6, 112) um, 61.6 + 106 = 167.6 um back along
       its net. Write arbiter 0's AXI registers by write port 0's pins, about (206.6, 2) um, lie a further
       209.4 + 4 = 213 um from their gate, 381 um from tap 2 in all, against 10 + 277 = 287 um from tap 2
       to lane 2's farthest register. At the flow's 50 um buffer spacing the extra 94 um is two tree
       levels, about 75 ps at SS (37.4 ps a level in release 1.0's lane). Either write port 0's registers
       stand 75 ps from the mean of the top's port registers, past the 45.5 ps that sign-off's clocks
       check allows, or the tree builder delays all of tap 2 by 75 ps, the crossbar included. The crossbar's
       held beat into lane 0's inbound register, +16.1 ps of setup in release 1.0's flat timing, then fails
       by about 59 ps. The tap net also needs at least three buffers on its way back to the entry, so more
       than 11 buffers run at idle.
     - serious
     - Stand each of the top's root gates among the registers that it clocks, with its enable flop beside
       it, and hang it from the tap of that quarter (write arbiter 0 from tap 1, write arbiter 1 from tap 2
       or 3). The Clock gating section then no longer places them beside the ``clk`` entry.
     - the trunk stage's report at the tree and at global route (arrivals of each tap's gates and registers
       at SS and FF), sign-off's clocks and slack checks, ``make flat-timing``
     - fixed another way: each of the top's gates stands among its registers, and the top's whole tree hangs
       from the trunk's root, so no branch reaches back across a cut; run top-21, the top's registers 454 to
       502 ps at SS (``runs/top_clock_trunk.rst``)
   * - DR-24
     - Taps 1 and 2 share only level 0 (49 ps at SS, 36 ps at FF). With the registers at about 400 ps and
       250 ps, a pair of registers under these two taps has 351 ps at SS and 214 ps at FF of clock path on
       each side that the other doesn't share. Hold takes 5% early on the launch side and 5% late on the
       capture side, so it asks 0.05 x 2 x 214 = 21.4 ps at FF, against 0.05 x 2 x 123 = 12.3 ps for a pair
       under one tap. The extra 9.1 ps at FF and 12.9 ps at SS is about twice the 5% of 90 to 150 ps that the
       plan counts, which takes one side only. The cut at 372.9 um lies 43 um west of the entry, inside the
       ingress pins (361 to 471 um) and the middle block, so ingress registers west of it (tap 1) feed the
       crossbar's held beats (tap 2) with no logic between. Those 1,300 links stood at -1.7 to -3.1 ps
       before repair in release 1.0 and now lose about 9 ps more.
     - moderate
     - Give each gated branch the tap of the quarter that holds most of its registers, with the ingress
       streams, the directory read and the crossbar on one tap. State the hold derate as 5% of both
       unshared clock paths.
     - ``make clock-classes`` on the placed and routed top (hold before repair by class of path),
       sign-off's slack check at FF
     - fixed another way: no quarter cuts, and every register of the top hangs on one tree; the
       ingress-to-crossbar links keep 1,557 hold buffers (``runs/top_hold_buffers.rst``)
   * - DR-25
     - In ``shift`` mode every gate is open and a chain joins registers with no logic between. The top's
       chains are stitched branch by branch with no regard to the taps, so some links cross the centre and
       ask the 21.4 ps of DR-24 at FF, while a link without logic keeps 3 to 5 ps. Worse, the Clock gating
       section still clocks each root gate's enable flop from the root ahead of the tree, which at a tap is
       127 ps at FF. A shift link from that flop to the next register at about 250 ps is launched at 0.95 x
       127 = 121 ps and captured at 1.05 x 250 = 263 ps, so with the 45 ps clock to output of SDFHx3 and
       the 8 ps uncertainty it misses hold by about 105 ps before the flop's own hold time, four to ten of
       the kit's delay cells a link.
     - moderate
     - Order the top's chains tap by tap, with a lock-up latch where a chain passes from one tap to
       another. Keep the enable flops on the register tree, as release 1.0 does, and say so in the Clock
       gating section.
     - sign-off's slack check in ``shift`` mode at FF, ``make scan-sim-top`` on the routed netlist
     - fixed: the enable flops stay on the register tree, as section Clock distribution says; the top's
       sign-off run of top-35 (top-signoff-11) meets hold in shift mode at FF on every path, the scan inputs
       into the lanes included, since the top's ECO times the trunk's lane branches as sign-off's
       extraction reads them (``runs/top_clock_balance.rst``)
   * - DR-26
     - The plan takes the lane's tree from 262 ps in 7 levels to about 190 ps in 5 by scaling with the
       count of levels, but each level then drives twice the wire. By the SS tables a BUFx12 level into 50
       um of M5 clock wire and five BUFx12 inputs takes 35.9 + 7.0 = 42.9 ps, and into 100 um 40.1 + 20.3 =
       60.4 ps (wire delay as 0.38 RC of the line and 0.69 R times the load). A 5-level tree to a register 277
       um away then takes about 265 ps against 268 ps for 7 levels at 50 um, so the lane's tree stays near
       262 ps. The trunk's own levels are short too, because their inputs are slow. Level 1's drivers see
       about 40 ps of slew at the end of level 0 and level 2's about 64 ps at the end of 209.4 um, and BUFx24
       then takes 46.3 ps into 46.4 fF and 45.3 ps into 23.2 fF at SS. Levels 1 and 2 come to 70 and 51 ps,
       not 59 and 38, and the taps to 203 ps at SS and 143 ps at FF. The registers are then clocked about 203
       + 30 + 262 = 495 ps after ``clk`` at SS, 5 ps inside the 500 ps target rather than 100.
     - moderate
     - Work the levels with the slew at each driver's input. Shorten level 1, for example with a BUFx24
       halfway along each 209.4 um run, which keeps the tree symmetric. Leave the lane's buffer spacing at
       50 um and take the lane's latency from its measured tree, not from a count of levels.
     - the trunk stage's report at the tree and at global route (taps and the mean of the top's registers
       at SS), sign-off's clocks check (clock latency at SS)
     - fixed: the levels were worked again with the slew at each input, and the lane keeps its tree; run
       top-21 measured the lanes' pins at 213 to 220 ps and the port registers at 475.1 ps at SS. Trial lt-1
       took the lane's tree to 233 ps with buffers 100 um apart, but the top's own tree then set the latency
   * - DR-27
     - Under one tap the lane's registers sit behind the lane's gate and the lane's own tree, and the top's
       behind a branch built at 50 um spacing. The tree builder balances them at one corner, on the single
       insertion delay per pin that the lane's slow view gives. By the same tables the lane's tree at 100 um
       spacing has 59 ps of wire in 265 ps at SS, and the top's branch 25 ps in 227 ps. Wire delay is the
       same at both corners while the BUFx12 levels are about 1.73 times faster at FF. Balanced at SS, the
       top's registers come at 166 ps at FF and the lane's at 187 ps, so the lane is 21 ps late, against 3
       ps for a lane tree at 50 um spacing. The plan's 190 / 100 ps assumes the opposite trend. Paths from
       top registers into the lane with little logic, such as the refill entries and the per-lane reset,
       lose 21 ps of hold at FF, and only flat timing sees it, since each level's clocks check judges its
       own registers.
     - moderate
     - Keep the lane's tree at the same 50 um spacing as the top's branches. Have the trunk stage's report
       compare each lane's registers (pin arrival plus the fast view's insertion) with the top's registers
       under its tap at FF, and fail when they differ by more than 10 ps.
     - the trunk stage's report at the tree and at global route at FF, ``make flat-timing`` (hold at the
       fast corner)
     - fixed: the lane's buffers stay 50 um apart; run top-21, lanes' registers 254 to 258 ps and the top's
       237 to 264 ps at FF

.. _Valaam-RSP plan: plan.rst
