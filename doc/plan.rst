Valaam-RSP plan
===============

Valaam-RSP places the payload of RDMA writes and sends into host memory. Fragments arrive on four 256-bit
ingress streams and are steered to the lane that holds their queue pair. The lane cuts each fragment at
scatter-segment and 4 KiB page boundaries, rotates its bytes to the destination address and writes them
over one of two AXI4 write ports. The core clock is 1.1 GHz (909 ps), and timing is closed at the SS
corner of ASAP7 (0.63 V, 100 C).

The design has two sign-off levels. The lane partition ``rsp_lane`` is hardened once and placed four
times, as ``u_lane0`` to ``u_lane3``, inside the top level ``rsp_top``. The top looks up each fragment's
queue pair in a 512-entry directory, steers the fragment through a 4x4 crossbar, fetches scatter lists
over an AXI4 read port, arbitrates the lanes onto the write ports and holds the APB registers. Each lane
caches 64 queue slots and does the placement. The ports and registers that you see are specified in
`Valaam-RSP interfaces`_, which this plan does not repeat.

======== ============= ============== ===== =========
Level    Planned cells First estimate SRAMs Instances
======== ============= ============== ===== =========
rsp_top  75,000        16,000         3     1
rsp_lane 50,000        26,000         5     4
Total    275,000       120,000        23
======== ============= ============== ===== =========

A level's cells are its own, so the top's leave out the lanes. The planned cells come from the first
synthesis at a window depth of 4, which gave 50,453 cells for the lane (run lane-5) and 75,204 for the top
(run top-5). The first estimates were far too low, because they did not count the 256-bit stage, skid,
credit and write-buffer registers. The specification's limits hold the planned cells, and the sign-off size
check allows 1.5 times as many, 75,000 cells a lane and 112,500 for the top. `Cells by unit`_ derives the
figures unit by unit from the current synthesis.

Units
-----

====================== ================================================================================
Top unit               Function
====================== ================================================================================
``rsp_ingress`` x4     registers a stream at the pins, holds a beat through stalls, keeps the last queue
                       pair looked up, drops beats after a core reset until the next first beat
``rsp_directory``      two banks of 256 entries in 256x34 SRAMs, valid bits in flip-flops
``rsp_slot_alloc``     free and busy slot vectors per lane in flip-flops, installs and evictions
``rsp_refill``         AXI4 read master and the 64x256 staging SRAM, delivers windows to the lanes
``rsp_xbar``           4x4 crossbar of fragment beats, round-robin per lane, whole fragments
``rsp_write_arb`` x2   two lanes onto one AXI4 write port, whole bursts, counts write responses, tells each
                       lane when its bursts have left the port
``rsp_apb_regs``       APB slave on ``pclk`` and the register bank behind a four-phase crossing
``rsp_clock_ctrl``     root clock gates, their enable flip-flops and idle detection
``rsp_reset_sync``     reset synchronizers of both domains and the per-lane reset registers
====================== ================================================================================

====================== ================================================================================
Lane unit              Function
====================== ================================================================================
``rsp_lane_inbound``   inbound pin registers, the beat buffer behind the inbound credits and the fragment
                       table
``rsp_lane_cursor``    cursor register file (64x64, 1R1W) and the one-cycle cursor update
``rsp_lane_segment``   lengths SRAM, prefix sums and the segment compare
``rsp_lane_address``   the two address SRAMs (even and odd entries)
``rsp_lane_lines``     cuts the beats into destination lines at piece ends, and decides which lines are
                       written and which are held
``rsp_lane_align``     byte rotation over 256 bits and byte enables
``rsp_lane_residue``   residue SRAM, residue-valid flip-flops and the merge forwarding
``rsp_lane_writer``    AXI bursts of at most 16 beats and the write buffer; reports a fragment done once its
                       bursts have left the write port
``rsp_lane_refill``    writes refill entries into the address SRAMs and builds the lengths row
====================== ================================================================================

SRAMs, clock gates and synchronizers are instantiated only through the wrappers ``rsp_sram_sp``,
``rsp_rf_1r1w``, ``rsp_clock_gate`` and ``rsp_sync``. Shared sizes are in the package ``rsp_pkg``.

Cells by unit
~~~~~~~~~~~~~

The table below gives the registers and cells of each unit. Cells are standard cells, registers, clock
gates and ties included. The SRAMs stand in a column of their own, so a level's cells and SRAMs, with the
four lane instances in the top, add up to the count that synthesis prints (50,381 for the lane and 75,049
for the top).

The flow synthesizes each level flat, so most logic cells of its netlist carry no unit's name. The split by
unit therefore comes from a second synthesis of the same RTL by the same script, which also keeps every
module with the ports of its text (run units-1, ``make units-lane units-top``). Its registers match those
of the flat netlists unit by unit. No logic is shared across a unit's border in that run, so it has 1,548
more cells than the flat lane (3.1%) and 966 more than the flat top (1.3%). The totals come from the flat
netlists. Each unit's count is checked against the report of each module's cells that synthesis writes in
the same run.

``scripts/unit_sizes.py`` writes the table (``make unit-sizes``) from run units-1 and from the synthesized
netlists of runs lane-8b and top-15, the layouts that the whole sign-off runs lane-signoff-3 and
top-signoff-5 judged. All three are built from the RTL of commit ``71461f2``. The script fails on a missing input
and on a line that it cannot parse, and ``make unit-sizes-bad`` shows it failing on a lane netlist that is
cut off in the middle of a cell (``tests/cases/unit_sizes/cut``).

.. begin unit sizes, written by scripts/unit_sizes.py (make unit-sizes) from runs lane-8b, top-15 and units-1

================================ ========= ======= ============== =====
Unit                             Registers Cells   Cells each     SRAMs
================================ ========= ======= ============== =====
**rsp_lane**
``rsp_lane_inbound``                 5,183  20,353
``rsp_lane_cursor``                    135   1,192                1
``rsp_lane_segment``                 1,807   8,777                1
``rsp_lane_refill``                    488   1,391
``rsp_lane_address``                   539   2,870                2
``rsp_lane_lines``                     917   4,292
``rsp_lane_align``                   1,128   3,606
``rsp_lane_residue``                   893   2,789                1
``rsp_lane_writer``                  1,869   6,629
``rsp_lane`` outside its units           2      25
``rsp_lane``, unit run              12,961  51,924                5
``rsp_lane``, flat netlist          12,961  50,376                5
``rsp_lane``, unit run less flat         0  +1,548
**rsp_top**
``rsp_ingress`` x4                   5,956  15,321 3,819 to 3,850
``rsp_directory``                      570   3,290                2
``rsp_slot_alloc``                   4,981  29,530
``rsp_xbar``                         1,384   5,850
``rsp_refill``                       1,056   4,661                1
``rsp_write_arb`` x2                 6,492  15,636 7,806 to 7,830
``rsp_apb_regs``                       400   1,561
``rsp_clock_ctrl``                      16      63
``rsp_reset_sync``                      10      22
``rsp_top`` outside its units            0      74
``rsp_top``, unit run               20,865  76,008                3
``rsp_top``, flat netlist           20,865  75,042                3
``rsp_top``, unit run less flat          0    +966
top and 4 lanes, flat netlists      72,709 276,546                23
================================ ========= ======= ============== =====

.. end unit sizes

The flat lane has 50,376 cells against its plan of 50,000, and the flat top 75,042 against 75,000. The top
and its four lanes come to 276,546 cells against the 275,000 planned. The inbound buffer is the largest unit
of the lane, and the slot allocator the largest of the top. The sign-off size check leaves out buffers and
ties as well, and passes at both levels with 50,323 cells in the lane and 74,921 in the top, against the
75,000 and 112,500 that it allows (runs lane-size-1 and top-size-1).

Data formats
------------

A fragment's header fields are read on its first beat. Payload byte 0 is in byte lane 0 of that beat.

=================== ==== =================================================
Header field        Bits Meaning
=================== ==== =================================================
queue pair          24   selects the scatter list and the directory entry
message offset      32   message byte of the fragment's first payload byte
length              13   1 to 4,096 bytes, ``ceil(length / 32)`` beats
last of message     1    the queue pair's window is dropped after it
=================== ==== =================================================

A scatter entry is 16 bytes in host memory, a 64-bit segment address, a 32-bit segment length and 32
reserved bits. A window is ``WINDOW_DEPTH`` consecutive entries (8 planned, 4 to 8 accepted). The lane
synthesized to 56,491 cells at 8 entries and 50,453 at 4 (runs lane-4 and lane-5), both far above the first
estimate of 26,000, so the depth is set to 4, the nearer one, and the lane's planned 50,000 cells are taken
at that depth. A window is then 64 bytes, one AXI4 read burst of 2 beats and 2 rows of the staging SRAM,
and the lengths SRAM uses the low 128 bits of each row. The staging SRAM still holds 16 windows in flight,
one for each read ID. The RTL works at depths of 4 and 8, and not yet at depths that are not powers of two.

A lane keeps each slot's window in its memories as follows.

===================== ===================== =================================================
Memory                Row                   Contents
===================== ===================== =================================================
lengths (64x256)      slot                  8 segment lengths of 32 bits
even addresses        4 x slot + entry / 2  64-bit address of entries 0, 2, 4 and 6
odd addresses         4 x slot + entry / 2  64-bit address of entries 1, 3, 5 and 7
cursors (64x64)       slot                  expected next offset (32), window base offset (32)
residue (64x256)      slot                  one held 32-byte line
===================== ===================== =================================================

A directory entry fills the 34 bits of its SRAM row exactly. The valid bit of each of the 512 entries is a
flip-flop, so a core reset empties the directory.

=============== ==== ====================================
Entry field     Bits Meaning
=============== ==== ====================================
tag             15   ``qpn[23:9]``
lane            2    lane that holds the queue pair
slot            6    slot in that lane
window          11   window number held by the slot
=============== ==== ====================================

The bank is ``qpn[0]`` and the row is ``qpn[8:1]``.

The lane boundary carries seven kinds of message. The lane registers every message at its pins, inputs and
outputs alike, and each buffer covers the round trip of a message and its returning credit, so the
two-cycle cadence holds across the boundary. The port names are in `Valaam-RSP interfaces`_, section Lane partition ports.

================ =========== ===================================================== ==== ====================
Message          Direction   Fields                                                Bits Flow control
================ =========== ===================================================== ==== ====================
inbound beat     top to lane first, new, slot, queue pair, offset, length, last,   334  8 credits
                             data
refill request   lane to top queue pair, slot, window                              41   held until taken
refill entry     top to lane slot, index, address, length, last of window          106  always taken
write address    lane to top address, beats                                        68   4 credits
write data       lane to top data, strobe, last                                    289  8 credits
status           lane to top done slot, lane idle, error pulses                    9    none
write left       top to lane a burst's address and last beat have left the port    0    none
================ =========== ===================================================== ==== ====================

The widths leave out each message's valid bit.

Pipeline
--------

A fragment's first beat takes 17 stages from the ingress pins to the AXI pins. Four stages are in the top
before the lane, twelve in the lane and one in the top after it.

===== ===== ==============================================================================================
Cycle Level Stage
===== ===== ==============================================================================================
1     top   ingress register at the pins, with the skid buffer and the last-lookup register (``rsp_ingress``)
2     top   directory bank arbitration and SRAM read, skipped on a last-lookup match (``rsp_directory``)
3     top   tag compare against the valid flip-flops, lane and slot registered, slot marked busy
4     top   crossbar arbitration per lane against the lane's inbound credits, select registered (``rsp_xbar``)
5     lane  crossbar multiplexer and wire into the lane's inbound register
6     lane  cursor register file and lengths SRAM read (``rsp_lane_cursor``, ``rsp_lane_segment``)
7     lane  SRAM outputs registered
8     lane  cursor add (32 bits, same-slot forwarding), first half of the prefix sums
9     lane  second half of the prefix sums, compare with the piece's offset, segment index and piece length
10    lane  address SRAM read of the selected entry (``rsp_lane_address``)
11    lane  SRAM output registered
12    lane  destination address (64-bit add) and page split
13    lane  rotate amount and byte enables, selects registered in one copy per 64-bit slice, residue read
14    lane  first half of the rotation (``rsp_lane_align``), residue registered
15    lane  second half of the rotation, merge with the residue and the previous beat's carry
16    lane  write request registered at the lane pins (``rsp_lane_writer``)
17    top   arbitration of two lanes per port and the AXI AW and W output registers (``rsp_write_arb``)
===== ===== ==============================================================================================

Beats after the first follow the header through a delay line, one beat a cycle. Each single-port SRAM
gives the header path one read slot in every pair of cycles, and writes (refill entries, held lines) use
the other slot. The
refill unit collects an even and an odd entry and writes both address SRAMs in one free slot, so refills
never collide with lookups.

Pieces
~~~~~~

A fragment is cut into one piece for each scatter segment and each 4 KiB page that it touches. Each piece
makes its own pass through the compare and address stages (8 to 11) at its own message offset, and a pass
takes two cycles. The data path splits a beat where a piece ends inside it. A fragment within one segment
and one page is a single piece, and every further piece costs the header path two cycles.

The compare selects the entry whose range holds the piece's offset. An entry of length 0 covers no byte and
is never selected, so it is skipped whatever its position in the window.

A page boundary is only known at stage 12, after the segment's address has been read. When a piece
crosses a page, stage 12 makes the second page piece itself and stalls the earlier header stages and the
data delay line while it does so, because the compare pass of the following piece has already started.

When a piece's offset lies beyond the slot's window, the lane requests the next window from the top. The
fragment and every later fragment of that lane wait until the window has arrived. A fragment marked last of
its message, and the first fragment after an install, drop the slot's window, so the next message is
placed from window 0.

Held partial lines
~~~~~~~~~~~~~~~~~~

When a fragment ends inside a 32-byte line, its last line is normally written at once, with byte enables
for its own bytes. The lane holds that line in the residue SRAM instead when the same queue pair's next
fragment is already in the lane, starts where this one ends, and the line holds no bytes held from an
earlier fragment. The held bytes go out with the next fragment's first line, or alone ahead of that
fragment when its first byte lies in another line.

A line is therefore held for one following fragment only. The residue SRAM holds only bytes that have not
been written yet, and a byte that has been written once is never enabled again. A slot can be evicted
whenever it is not busy, because no held byte outlives the fragment that follows it.

The residue is read at stage 13. A slot match forwards the line from the last merge result or from the
write buffer, because a fragment of the same slot two cycles ahead may not have written the SRAM yet.
Residue-valid flip-flops, one per slot, tell whether a line is held.

Latency
~~~~~~~

The specification's limit is 20 cycles from a fragment's first ingress beat to its first AW and W beat,
with no contention. The count is taken from the edge that transfers the ingress beat to the first edge by which
both ``awvalid`` and ``wvalid`` have been high at the write port.

=============================================== ======
Case                                            Cycles
=============================================== ======
planned path, stages 1 to 17                    17
fragment whose last line is held for the next   19
specification's limit                           20
=============================================== ======

A held line leaves with the next fragment's first line, which follows two cycles later at the lane's
cadence. No cycle is lost on wake-up from idle, because the ingress and the directory read use leaf gates
that open in the same cycle as ``ing_valid`` (see Clock gating).

Throughput
~~~~~~~~~~

A lane takes one 256-bit beat a cycle and a new fragment every second cycle, when each fragment is one
piece. Each write port serves two lanes, and at full load each lane makes one AW and one W beat every
second cycle, so the two ports carry the four lanes exactly.

Each directory bank is a single-port SRAM and performs one lookup a cycle. Four streams that each start a
fragment every second cycle need two lookups a cycle, so the full rate is kept only when the queue pairs
are spread over both banks. A stream that repeats its previous queue pair needs no lookup, because its
last-lookup register answers. The sustained rate for distinct queue pairs (finding DR-02 in
`Valaam-RSP design review`_) is as follows.

=============================================== =================== ==============================
Traffic on four streams                         Lookups a cycle     Fragments per stream
=============================================== =================== ==============================
even and odd queue pairs in every cycle         2                   one every second cycle
all queue pairs in one bank                     1                   one every fourth cycle
each stream repeats its queue pair              0                   one every second cycle
=============================================== =================== ==============================

An install, an invalidation or a window update writes the entry, takes its bank for one cycle and clears
the matching last-lookup registers.

Clocks and modes
----------------

=========== ============== ============== ==========================================
Clock       Mode ``func``  Mode ``shift`` Domain
=========== ============== ============== ==========================================
``clk``     909 ps         10 ns          core, lanes and AXI ports
``pclk``    10 ns          10 ns          APB slave, asynchronous to ``clk``
=========== ============== ============== ==========================================

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1. Scan is full and muxed-D. Every flip-flop has a
synchronous reset, so the kit's scan flip-flops, which have no asynchronous pins, serve throughout. Scan
flip-flops are swapped in after the floorplan and stitched by location after global placement. A chain
never mixes ``clk`` and ``pclk`` and never ends on the first stage of a synchronizer. Each lane has four
chains, and the top has four ``clk`` chains and one ``pclk`` chain. SRAM enables are forced low while
``scan_en`` is 1.

Clock gating
~~~~~~~~~~~~

Clocks are stopped near the root, so that the idle limit can be met. ``clk`` enters at the middle of the
top's south edge, and ``rsp_clock_ctrl`` beside it holds the root gates.

=================== ===== ========================================================================
Gate                Kind  Opens
=================== ===== ========================================================================
lane 0 to 3         root  on the registered directory hit at stage 3, so the first gated edge is the
                          stage-5 capture, and stays open while the lane has a fragment, refill or
                          write in flight
crossbar            root  from a balanced register that samples ``ing_valid``, two cycles before
                          stage 4
refill              root  on a lane's refill request or a read in flight
write arbiter 0, 1  root  on a lane's write request or a burst in flight
APB register bank   root  on ``apb_psel``, during the APB reset and while a request is outstanding
ingress streams     leaf  on ``ing_valid`` at the pins
directory read      leaf  on the stage-1 valid, which also gates the directory SRAMs' clocks
=================== ===== ========================================================================

Each root gate's enable comes from a flip-flop placed beside the gate and clocked from the root ahead of
the tree, with no logic between the two. That flip-flop is fed from a balanced register one cycle
earlier, so the insertion delay that the enable misses is spent on a wire and not on logic. A request from
a lane into a gated top region is held until it is acknowledged.

Every gate is open while its domain's synchronized reset is asserted and for a stretch after it that is
longer than the reset pipeline behind the gate. ``test_mode`` drives the test enable of every gate. The
reset and handshake synchronizers run on ungated clocks. The SRAMs of the platform draw clock energy on
every edge, enabled or not, so every SRAM clock is behind a gate that is shut at idle.

Clock distribution
~~~~~~~~~~~~~~~~~~

The lanes' clock pins are reached through a trunk that a script of the flow builds before the tree, and
the top's own tree hangs from the trunk's root. The trunk is an H-tree with the same driver, the same wire
length and the same layer at each level, so the four lanes stay balanced at every corner without delay
cells. It runs along a row 10 um below the lanes' south edge (y = 112 um), centred on x = 372.8 um, the
middle of the lanes' clock pins, which lie 209.4 um apart at x = 58.7, 268.2, 477.6 and 686.9 um.

===== ========================= ============================================ ============ ======= ===========
Level Driver                    Wire                                         Length (um)  Layer   Delay (ps)
                                                                                                  SS / FF
===== ========================= ============================================ ============ ======= ===========
0     one BUFx24 (LVT) at the   up from the pin, then west to the centre,    112 + 43     M7, M6  45 / 30
      ``clk`` pin               and the root of the top's tree
1     two BUFx24 at the centre  west and east to x = 163.4 and 582.3 um      209.4 each   M6      50 / 33
2     four BUFx24               west and east to the four taps               104.7 each   M6      40 / 25
3     each lane's root gate     the lane's clock pin, 10 um north            10           M2-M5   30 / 17
      (ICGx5, LVT) at its tap
===== ========================= ============================================ ============ ======= ===========

The trunk's nets are drawn 0.16 um wide at 0.144 um spacing on M6 and M7, the narrowest wide wire that the
layers' width table allows and twice the spacing that such a wire needs, and are kept to those layers. That
is about 2.4 ohm per um against 11.9 for a wire of the layers' own width, so a level's delay is mostly its
driver's. The delays above come from the Liberty tables at the slow and fast corners, with the slew that
each driver receives, and the wire as 0.38 RC of the line and 0.69 R times the load at 0.25 fF per um. A
tap is then reached about 170 ps after ``clk`` at SS and 110 ps after it at FF. The wire is a larger share
of a level at FF than at SS, but every tap sees the same levels, so the four taps do not move apart.

The top's tree is built by the tree builder from the clock pin's net through the trunk, whose cells and
nets it keeps as they are. Its root buffer joins the trunk's level-0 net, and it balances every branch of
the top, the gated branches included. Each of the top's root gates stands at the mean place of the
registers that it clocks, with its enable cells beside it, so that its branch starts among its registers.
The root gates' enable flops stay on the register tree, as they are since the first full pass (section
Clock gating gives the plan's first layout). The tree stage times the trunk under a rule made for its
estimates, 0.08 um wide on M6 and M7, which reads the routed and extracted trunk within 3 ps; the trunk is
routed under its own rule.

The builder cannot slow the lanes' branches, which the trunk holds, and builds the top's tree no shorter
than its spread needs: the top's deepest branches, an ingress stream's registers behind two clock gates,
take about 430 ps at SS from the root's net. After the tree, each lane's clock pin therefore gets clock
buffers behind its root gate, one at a time, until the lane's registers (its pin's arrival and the
insertion delay of the lane's slow view, 231 ps) stand within half a buffer of the mean of the top's
registers at SS: three BUFx4, about 26 ps each at SS, on each lane. The chain is made of the tree's own
cell, so it follows the corners as the top's tree does, and all four lanes get the same. Both levels are
then clocked about 520 ps after ``clk`` at SS, against 627 ps in release 1.0, and about 270 ps at FF. A hold
check between two registers takes 5% early on the launching side and 5% late on the capturing side, so it
asks 10% of the clock path below the point where they part.

On the routed top (run top-35) the lanes' clock pins were clocked at 291 to 293 ps at SS and 161 to 162 ps
at FF, their registers at 522 to 523 ps and 277 to 278 ps, and the top's registers at 502 to 538 ps and
258 to 278 ps (``make clock-classes`` with the final SPEF files, ``runs/top_clock_balance.rst``). Without
the chains (run top-32) the lanes' registers stood 78 ps before the top's mean at SS, and flat timing, which
counts the port budgets from a mean that takes in the lanes' registers, failed hold at the ingress inputs.

The root gates of the lanes stand at the taps, beside their lanes, and not beside the ``clk`` entry. With
the enables fed through logic from the lanes' status, a gate beside the entry would need a trunk of its
own for each lane, four trunks of unequal length that no longer share wire and are balanced only by
padding. The trunk ahead of the lanes' gates has 7 buffers and about 1,000 um of wire.

An SRAM behind a clock gate of its own gets the gate at its pins, fed from the tree one level above the
leaf buffer nearest the pins, so that the gate's delay takes the place of the leaf buffer's and the SRAM
is clocked with the registers that write it. In release 1.0 the staging SRAM's gate hung from a leaf
buffer's input and was clocked 61 ps after the registers that drive its data pins, which left 1.5 ps of its
50 ps hold time at FF.

In ``shift`` mode ``test_mode`` holds every gate open, and the trunk and the trees are the same. The APB
clock ``pclk`` has a tree of its own and no trunk.

Resets
~~~~~~

Each reset can be applied alone. A reset synchronizer is two flip-flops, with no other load on the
first. The top drives each lane's reset from its own register. The outcome of each reset at the ports is
given in `Valaam-RSP interfaces`_, section Resets, and the plan keeps to the following rules.

=================== =======================================================================================
Reset               Plan
=================== =======================================================================================
``rst_n`` alone     resets the core, the lanes and both AXI ports, which take ``rst_n`` as their interface
                    reset together with the host fabric; each AXI request valid leaves through a gate of
                    the ``rst_n`` pin, so it is low from the moment the pin falls. ``ing_ready`` falls
                    within 3 cycles, through the reset synchronizer, and after the reset each stream drops
                    beats until the next first beat. The directory valid bits are flip-flops
                    and are cleared. APB accesses to core registers complete with ``apb_pslverr``.
``presetn`` alone   resets the APB slave and leaves traffic running. The crossing is four-phase, so the next
                    request waits until the core side has finished the previous one; an ``INVALIDATE`` cut
                    by the reset still runs and answers no request. A third synchronizer carries
                    ``presetn`` into ``clk`` and keeps the core side of the crossing from taking a request
                    until the APB side has been reset, so the resets may end in either order.
=================== =======================================================================================

SRAM contents are not reset. Every state that says whether a row is valid (directory valid, slot
state, residue valid) is in flip-flops.

Memories
--------

============================ ============== ================================= =====
Macro (ASAP7 platform)       Size (um)      Use                               Count
============================ ============== ================================= =====
``fakeram7_256x34``          8.93 x 42.0    directory banks, top              2
``fakeram7_64x256``          33.25 x 46.8   staging, top                      1
``fakeram7_64x256``          33.25 x 46.8   lengths and residue, lane         2 per lane
``fakeram_256x64``           16.72 x 42.0   even and odd addresses, lane      2 per lane
``fakeregfile_64x64``        8.36 x 28.0    cursors (1R1W), lane              1 per lane
============================ ============== ================================= =====

That is 3 + 4 x 5 = 23 macros. Their pins are on the west edge of the macro, on M4, and their supplies are
M4 straps. An SRAM is enabled only in a cycle in which it is read or written. The platform ships no
simulation model of ``fakeram7_64x256`` and a wrong one of ``fakeregfile_64x64``, so the project
provides both. The Liberty of every macro has a single typical view, so timing and power figures that rest
on it are estimates.

Floorplan
---------

Lane
~~~~

The lane is a rectangle of about 3:2 at 54% utilization, counting cells, taps and macros. The macro area
follows from the sizes above.

============================ ======================= ===== ===========
Macro                        Area (um2)              Count Total (um2)
============================ ======================= ===== ===========
``fakeram7_64x256``          33.25 x 46.8 = 1,556.1  2     3,112.2
``fakeram_256x64``           16.72 x 42.0 = 702.2    2     1,404.5
``fakeregfile_64x64``        8.36 x 28.0 = 234.1     1     234.1
Total                                                5     4,750.8
============================ ======================= ===== ===========

The cell area is taken from the lane's synthesized netlist (run lane-8b), whose 50,376 cells match the
planned 50,000, at the platform's cell sizes.

====================== ========================================================== ==========
Cells                  Basis                                                      Area (um2)
====================== ========================================================== ==========
scan flip-flops        12,961 at 0.36 um2 (``SDFHx1``, 1.35 x 0.27 um)            4,670
logic                  37,415 cells, 3,682 um2 as synthesized (0.098 um2 a cell)  3,680
hold buffers           5 on each of the 818 SRAM inputs, 4,090 at 0.058 um2       240
taps                   one each 25 um of row, about 3,700 at 0.029 um2            110
Total                                                                             8,700
====================== ========================================================== ==========

The synthesized flip-flops are swapped for scan flip-flops after the floorplan, so they are counted at the
scan flip-flop's size. The 818 SRAM inputs are the address, enable and data inputs of the five macros (264
on each 64x256 SRAM, 74 on each 256x64 SRAM and 142 on the register file, clocks left out).

The outline then follows.

* Area: (4,751 + 8,700) / 0.54 = 24,909 um2, about 24,900 um2.
* Width at 3:2: sqrt(1.5 x 24,900) = 193.3 um, rounded up to 194 um.
* Height: 24,900 / 193.3 = 128.8 um, rounded up to 129 um.

The lane is therefore about 194 x 129 um. The first estimate of 26,000 cells (about 7,500 flip-flops and
14,400 logic cells, 5,500 um2) gave about 170 x 113 um, and the pin and die figures below were first worked
out on that outline. The outline fixed at RTL freeze, a core of 197.3 x 131.5 um, is measured on the routed
lane, which adds the clock tree, hold fixing and repair (`Outlines at RTL freeze`_).

The five macros form a band along the north edge, 108.3 um of width in all (2 x 33.25 + 2 x 16.72 +
8.36). On the fixed core that leaves 89.0 um across the band for channels and halos. Each macro's pin edge
faces a channel of at least 6 um that opens south to the logic. The residue SRAM sits nearest the merge
logic, and the lengths SRAM, the cursor register file and the address SRAMs sit on the header side. Below
the band, rows run the full width for about 85 um. The standard cells then fill 41% of the area outside the
macros (8,700 of 21,194 um2).

Lane pins
~~~~~~~~~

Every lane pin is on the long south edge, on M3 and M5, grouped by interface. Inbound pins are in the
middle, refill pins beside them, and write pins toward the write port that the lane uses. The pin counts
come from `Valaam-RSP interfaces`_, section Lane partition ports.

================================ === === =====
Interface                        In  Out Total
================================ === === =====
inbound fragments                335 1   336
refill                           108 42  150
writes                           2   359 361
status                           0   10  10
clock, reset and test            8   4   12
Total                            453 416 869
================================ === === =====

The pitches are taken from the platform's technology LEF (``asap7_tech_1x_201209.lef``), whose 1x views
give ASAP7 at its true dimensions rather than at the four-times scale of the original kit. M3 has a pitch
of 0.036 um and M5 of 0.048 um, both vertical, so both leave the south edge straight.

===== ========== ======================== =============================
Layer Pitch (um) Tracks on 170 um         Pins on every second track
===== ========== ======================== =============================
M3    0.036      4,722                    2,361
M5    0.048      3,541                    1,770
Total                                     4,131
===== ========== ======================== =============================

The 869 pins use 21% of that capacity. The largest group, the 361 write pins, spans about 15 um.

Top
~~~

The four lanes stand in a row across the north of the top, with 10 um channels between them (the
specification allows 12 um at most). The top's logic and SRAMs fill the band to the south.

* Width: 4 x 170 + 3 x 10 + 2 x 5 (west and east margins) = 720 um.
* Height: 113 (lanes) + 75 (south band) + 2 (north margin) = 190 um.

The die is therefore about 720 x 190 um, and its outline is fixed at RTL freeze from the measured cell
area.

The south band is sized for the crossbar's wiring rather than for area. Its 54,000 um2 hold 2,306 um2 of
macros and about 11,800 um2 of cells, from the top's synthesized netlist (run top-15), whose 75,042 cells
match the planned 75,000: 20,865 scan flip-flops at 0.36 um2 and 54,177 logic cells of 4,273 um2. The
crossbar sits in the middle of the band, next to the directory SRAMs, and the ingress pins are in the
middle of the south edge, so a vertical cut crosses at most two lanes' inbound buses. A cut beside the
crossbar carries at most those two buses (2 x 336 signals) and the refill buses of all four lanes (4 x
150), 1,272 signals in all. The horizontal layers M4 and M6 give 1,562 + 1,171 = 2,733 tracks across 75
um, so the cut uses at most 47% of them.

Write port 0's pins lie under lanes 0 and 1, and port 1's under lanes 2 and 3. The staging SRAM sits by
the AXI read pins. The APB pins and ``rsp_apb_regs`` sit at the west end. All 2,557 top pins are on the
south edge, whose 720 um give about 17,500 pin positions on every second track of M3 and M5. The 1,316
ingress pins need about 54 um of it.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The outlines below are fixed at RTL freeze and are the die-area goal of both levels. They come from the
routed layouts of the frozen RTL, measured by ``make measure`` (run record "SLVT share and measured
floorplan, first runs").

The lane's routed cells, taps and macros fill 13,907 um2. At 54% utilization that gives 25,754 um2, or
196.6 x 131.0 um at 3:2. The lane's core of 197.3 x 131.5 um (53.6%, aspect ratio 1.50) therefore stays,
and with its margins the lane is 199.4 x 133.7 um.

The top's width follows from the lanes: four lanes, three channels of 10 um and 4.3 um of margin give
832.0 um. At 54% utilization the top's own routed cells and macros (19,114 um2) would need a south band of
only 43 um. The band is set by wiring instead. Every east-west wire of the top runs below the lanes, and a
band of 72 um left 10,511 gcells over capacity at global route (run record "Top: clock tree and
routing", run top-6), while 120 um routed. The top is therefore 832.0 x 258.1 um (0.215 mm2).

=============== ======================= ======================= ===================================
Level           First estimate          Fixed at RTL freeze     Set by
=============== ======================= ======================= ===================================
``rsp_lane``    about 170 x 113 um      199.4 x 133.7 um        area at 54% utilization and 3:2
                                        (core 197.3 x 131.5 um)
``rsp_top``     about 720 x 190 um      832.0 x 258.1 um        the lanes' width and the top's
                                                                east-west wiring
=============== ======================= ======================= ===================================

Timing budgets
--------------

Setup is closed at the slow corner and hold at the slow and fast corners, all with OCV.

========================== ========================================
Item                       Value
========================== ========================================
period                     909 ps (``clk``, ``func``)
setup uncertainty          27 ps, leaving 882 ps
hold uncertainty           8 ps
derates, cells and nets    5% early and late
derates, SRAMs             10%
SRAM clock to output       218 ps, 240 ps with the derate
SRAM setup                 50 ps, 55 ps with the derate
========================== ========================================

Every SRAM output is registered in the cycle after its read (stages 7, 11 and 14), so an SRAM read path
keeps about 640 ps for wire and the capturing flip-flop's setup. The cursor loop takes one cycle, with a
forwarding multiplexer ahead of the 32-bit adder and no logic after it.

Top port budgets
~~~~~~~~~~~~~~~~

The external delays are the specification's. The inside share is what remains of the 882 ps, before the
5% derate and the clock insertion delay at the port register are taken from it.

=========================== ============== ============
Ports                       External delay Inside share
=========================== ============== ============
``ing_`` in and out         364 ps         518 ps
``axr_`` in and out         455 ps         427 ps
``axw0_``, ``axw1_``        455 ps         427 ps
``apb_`` in and out         4.5 ns         5.47 ns
=========================== ============== ============

The ingress inputs go straight into the stage-1 registers. The AXI outputs come straight from the output
registers of stage 17, and ``awready`` and ``wready`` are the tightest inputs, because they reach the
arbitration of stage 17 within their 427 ps.

Lane port budgets
~~~~~~~~~~~~~~~~~

The lane's port budgets are derived in the `lane port budget derivation`_ and will be folded into this
section. Every lane data and control port is registered inside the lane, and the top drives the inbound
beats straight from its crossbar multiplexer, so a lane input budget carries that multiplexer and the
wire. The clock, ``scan_en``, ``test_mode`` and the scan ports are not registered.

Power
-----

Supply and IR drop
~~~~~~~~~~~~~~~~~~

Supply enters from an area array of bumps at a 50 um pitch, alternating VDD and VSS, so each rail has one
bump per 5,000 um2. The top's grid is an M8 and M9 mesh under the bumps, with M7 straps that join the
lanes' M6 pins and the top's M5 and M6 straps. A lane's grid is M1 and M2 rails and M5 and M6 straps, with
its supply pins on M6. Lanes route signals on M1 to M6 and the top on M1 to M7.

The specification allows 3% static drop per rail at 1.25 times full-load power. The drop scales with the
power, so this is 3 / 1.25 = 2.4% at full load. The drops of the two levels add, and the total is split
as follows.

===== ================= ===================================================================
Level Drop at full load Reason
===== ================= ===================================================================
lane  0.4%              M5 and M6 straps over the whole lane drop a few tenths of a percent
top   2.0%              each rail reaches the die only once per 5,000 um2, through thin M9
Total 2.4%
===== ================= ===================================================================

The M8 and M9 straps are sized from an IR run on the first placed top, with each bump entered as its pad
footprint on the straps. For the drop analysis each single-port SRAM counts 4 mW and each 64x64 register
file 3 mW at full access, which gives 19 mW per lane and 12 mW for the top's macros.

The first routed top had M8 and M9 straps of 1.6 um every 50 um and M7 straps every 10.8 um. It dropped
5.9% on VDD and 6.4% on VSS in sign-off, with every M9 strap as a feed, almost all of it at the lanes. The
analysis draws a block's current at the middle of each of its pin shapes, so each lane's 74 mA came up
the M7 straps at its centre line and ran along M8 to the nearest M9 strap, 10 to 25 um away. The grid as
built is sized for that, with the bumps as feed points.

======= ============================== ===================================================================
Level   Layers                         Straps
======= ============================== ===================================================================
lane    M5 and M6                      0.12 and 0.288 um, each net every 2.7 um, 49 M6 pins of each net
lane    M5 over the SRAMs              0.12 um, each net every 0.54 um, onto the SRAMs' M4 straps
top     M7 over the lanes              0.544 um, each net every 2.16 um, onto the lanes' M6 pins
top     M7 elsewhere                   0.544 um, each net every 10.8 um, onto the top's M6 straps
top     M8 and M9                      2.0 um (the widest the rules allow), each net every 6.25 um
======= ============================== ===================================================================

The M8 and M9 straps stand eight pairs to a bump pitch, placed so that each 16 um pad covers three
straps of its own net. The bumps are taken as an array from (25, 25) um at a 50 um pitch, with VDD where
column and row add up to an even number. ``make bump-sources`` writes the feed points of the sign-off
configuration from the final layout, four points on each strap under a pad, and ``make check-bumps``
holds them to it. ``make ir-top`` is the grid sizing run (``flow/ir_grid.tcl``): the same bumps, cells
at the timer's default activity and each lane at its sign-off power of 51.5 mW.

Power states
~~~~~~~~~~~~

================ ======================================================================= ==========================
State            Definition                                                              Limit
================ ======================================================================= ==========================
full load        four lanes receive 1-byte fragments at misaligned destinations, a new   reference (100%)
                 fragment every second cycle into each lane, every AXI port ready
one lane busy    the full-load traffic on one lane, the other three idle                 total power at most 45%
idle             no traffic and a quiet APB bus                                          standard-cell power at
                                                                                         most 15%, no SRAM enabled
================ ======================================================================= ==========================

At full load each stream changes queue pair with every fragment, and the queue pairs are spread evenly
over the two directory banks. The queue pairs stay installed and their windows hold the offsets, and a
queue pair's next fragment arrives after the previous one has left the lane. Every fragment then makes one
lookup, one AW and one W beat, and no line is held. The bench's full-load run is the sign-off workload,
and its one-lane and idle runs give the activity for the project's power script on the final netlists.

Threshold voltages
~~~~~~~~~~~~~~~~~~

At most 35% of the cells may be SLVT, a limit set by the NIC's leakage budget. The count is taken on the
final netlist of each level.

Verification
------------

The specification and a SystemVerilog reference model come before the RTL. The model turns fragments and
scatter lists into the expected host-memory image and write sequence. A self-checking top-level testbench,
written from the specification apart from the RTL, drives the four streams, plays host memory on the AXI
ports and the management complex on APB, and compares memory images, byte enables, burst boundaries and
APB reads with the model. The lane is tested in place. The bench prints ``FIGURE latency_cycles``,
``FIGURE beat_rate_pct`` and ``FIGURE packet_rate_pct``.

==================== ==================================================================================
Run                  Traffic and checks
==================== ==================================================================================
``+test=workload``   full load, prints each lane's fragment rate and fails below one every second cycle
``+test=one_lane``   full-load traffic on one lane, the activity for the one-lane power state
``+test=idle``       no traffic and a quiet APB bus after every gate has closed
``+test=latency``    each fragment starts after every gate has closed, reports the worst latency
``+test=rates``      beat rate on long fragments, fragment rate on single-beat fragments, queue pairs in
                     one bank, two lanes into one write port
``+test=core_reset`` ``rst_n`` alone in mid-traffic, with an access in the first cycle after it
``+test=apb_reset``  ``presetn`` alone in mid-access, with a read in the first ``pclk`` cycle after it
``+test=refill``     window refills, zero-length entries, short segments and page crossings
``+test=evict``      directory conflicts and evictions with fragments in flight
``+test=residue``    held lines and fragments of one queue pair close together
``+test=errors``     read and write responses in error, bad fragments, lists too short, order errors
``+test=random``     random traffic over all of the above
==================== ==================================================================================

Two small Murphi models are checked before the RTL that they describe, at the smallest size at which
requests collide. ``model/ownership.m`` covers the queue-pair ownership protocol (directory, slot
allocation, refill and eviction with fragments in flight). ``model/lane_pipeline.m`` follows the lane's
cursor and residue stages cycle by cycle, with only the stalls and forwarding that this plan states. Both
check ownership, data, order and deadlock, and each counterexample becomes a bench case. ``make model``
runs them outside CI, and each model states what it leaves out.

Mutants are run from the first landing whose testbench passes, and coverage from RTL freeze. Further
scripts of the project cover a scan shift simulation through every chain, a four-state reset simulation
in which no control output is unknown after reset, flat timing across the hierarchy, and the power ratios.

Risks
-----

======================================================== =====================================================
Risk                                                     Answer in this plan
======================================================== =====================================================
cursor loop in one cycle                                 registered cursor, 32-bit add, forwarding only ahead
                                                         of the adder
rotate and byte-enable selects fan out over 256 bits     selects registered in one copy per 64-bit slice
residue read-modify-write on a single-port SRAM          fixed read slot at stage 13, residue-valid
                                                         flip-flops, forwarding from the merge and the write
                                                         buffer
root gate enables have no insertion delay to hide behind enable flip-flop beside the gate, clocked at the
                                                         root, fed one cycle early
two single-port directory banks for two lookups a cycle  last-lookup register per stream, bank-balanced full
                                                         load, sustained rate stated above
queue-pair ownership with fragments in flight            slot busy from the directory hit, eviction only of
                                                         slots that are not busy, checked in Murphi
1,300 crossbar bits across a 720 um top                  crossbar and ingress pins in the middle of the band
latency of 20 cycles against a 909 ps pipeline           17 cycles planned, 19 with a held line, no cycle lost
                                                         on wake-up
window depth drives lane size                            ``WINDOW_DEPTH`` of 8 planned, set to 4 at the
                                                         first synthesis because the lane came out large
SRAM Liberty with one typical view                       10% derate, figures that rest on it marked as
                                                         estimates
======================================================== =====================================================

.. _Valaam-RSP interfaces: interface.rst
.. _Valaam-RSP design review: design_review.rst
.. _lane port budget derivation: plan_budgets.rst
