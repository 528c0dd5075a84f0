Valaam-RSP interfaces
=====================

Valaam-RSP takes payload fragments of RDMA writes and sends from four ingress streams and places each byte
at the host address that the queue pair's scatter list gives for it, over two AXI4 write ports. This
document gives what you can see at the ports and registers of the top level ``rsp_top`` and of the lane
partition ``rsp_lane``, fully enough to build a testbench from. Sizes come from the package ``rsp_pkg``
(``WINDOW_DEPTH`` = 4 scatter entries per window). The design behind these ports is described in
`Valaam-RSP plan`_.

Every port is sampled and driven on the rising edge of its clock. All resets are synchronous inside the
design. A valid/ready pair transfers on an edge at which both are high.

Placement rule
--------------

A fragment carries queue pair ``q``, message offset ``o``, length ``L`` (1 to 4,096 bytes) and a
last-fragment-of-message flag. Its payload byte ``i`` (0 to ``L`` - 1) is message byte ``o + i`` and arrives
in beat ``i / 32``, in byte lane ``i % 32`` (``ing_data[8*(i%32) +: 8]`` of the stream's slice).

The scatter list of queue pair ``q`` starts at host address ``LIST = SGL_BASE + (q << SGL_SHIFT)`` and is a
sequence of 16-byte entries, little-endian:

====== ===== ============================
Bytes  Field Meaning
====== ===== ============================
0-7    A     segment start address
8-11   S     segment length in bytes
12-15        reserved, ignored
====== ===== ============================

Entry ``j`` covers message bytes ``C(j)`` to ``C(j) + S(j) - 1``, where ``C(j)`` is the sum of ``S`` over
entries 0 to ``j`` - 1. Message byte ``m`` is written to host address ``A(j) + m - C(j)`` for the entry ``j``
that covers it. An entry with ``S`` = 0 covers no byte and is never selected. Every message starts at
message offset 0 of its queue pair's list, so each message is placed from entry 0 again.

The engine reads the list in windows of ``WINDOW_DEPTH`` consecutive entries: window ``w`` is entries
``w * WINDOW_DEPTH`` onwards, read as one AXI4 burst at ``LIST + w * WINDOW_DEPTH * 16``. A list may hold at
most ``2 ** (SGL_SHIFT - 4)`` entries. If a message byte lies beyond the last entry of the list, or a whole
window has zero lengths, the rest of that fragment is discarded and ``ERROR.LIST`` is set. After that, and
after a failed window read, each byte of the message's later fragments is written at its place by the
rule, or not at all.

Each payload byte is written exactly once. A host memory byte that no fragment covers is never written,
so byte enables are set only for bytes of the fragments (and of held bytes of the same queue pair that
have not been written before, see Held partial lines).

Fragment order
~~~~~~~~~~~~~~

All fragments of one queue pair must arrive on the same ingress stream, in increasing message offset, and
the fragments of one message must be contiguous (each starts where the previous one ended). A fragment
whose offset differs from the end of the previous fragment of its queue pair (or from 0 after a
last-fragment-of-message) is still placed by its own offset, and sets ``ERROR.ORDER``. If that offset lies
before the slot's window, the lane reads windows from 0 again, each counted in ``REFILLS``.

After a fragment with the last-fragment-of-message flag, the lane drops the queue pair's window, so the
next message reads window 0 again. A queue pair installed in the middle of a message (after an eviction or
an invalidate) has no window either: its lane reads windows from 0 onwards, counting each in ``REFILLS``,
until one covers the fragment's offset, and does not check ``ERROR.ORDER`` on that first fragment. The
host may therefore rewrite a queue pair's list once it has seen the write responses of the previous
message's last fragment (``STATUS.IDLE`` or its own completion tracking). A list rewritten while a
message of that queue pair is in flight gives undefined placement for that message.

Writes
~~~~~~

A fragment is cut into pieces at every scatter-segment boundary and every 4 KiB page boundary of the host
address. Each piece is written with one or more INCR bursts of at most 16 beats. Every beat is one 32-byte
line: ``awsize`` = 5, ``awburst`` = INCR, and ``awaddr`` is aligned to 32 bytes. ``wstrb`` marks the bytes
written in that line. No burst crosses a 4 KiB page or a segment boundary.

Writes of one queue pair leave in message order on one write port, AW and W in the same order. Writes of
different queue pairs may leave in any order. A queue pair is served by one lane while it is installed.
Lanes 0 and 1 write through ``axw0_`` and lanes 2 and 3 through ``axw1_``. When a queue pair moves to
another lane or write port, its writes leave after all of its earlier writes have left.

Held partial lines
~~~~~~~~~~~~~~~~~~

When a fragment ends inside a 32-byte line of the host address, its last line is normally written at
once, with byte enables for its own bytes only. The lane holds that last line instead, and does not write
it yet, when all of these are true:

- the next fragment of the same queue pair is already in the lane (inbound buffer or header pipeline),
- that fragment starts at the message offset where this one ends,
- the line holds no bytes held from an earlier fragment.

The held bytes are then merged into the next fragment's first line when that line is the same host line,
and go out with it, with byte enables for exactly the held bytes and the new bytes. If the next fragment's
first byte does not fall in the held line (it starts a new segment elsewhere), the held line is written on
its own, ahead of that fragment's writes. A line therefore waits for at most one following fragment, and
bytes that were written once are never enabled again. Residue never holds bytes that memory lacks for
longer than that, so a slot can be reused whenever it is not busy.

Latency
~~~~~~~

From the clock edge that transfers a fragment's first ingress beat to the first edge by which both its first
``awvalid`` and its first ``wvalid`` have been high at a write port takes at most 20 cycles, when the queue
pair is installed and its window holds the fragment's first byte, no other traffic competes, and the AXI
write port is ready. This holds from any idle state, including with every clock gate closed. A fragment
whose last line is held for the next one reaches memory with that fragment. The first fragment of each
message, and a fragment that steps into a window not yet read, wait for that window's read from host memory
and are not covered.

Throughput
~~~~~~~~~~

A lane accepts one 256-bit beat per cycle and a new fragment every second cycle, when each fragment lies in
one segment and one page. Each further piece costs the header path two cycles. A fragment takes as many
cycles as it writes lines, at least two, rounded up to an even number. The directory performs one lookup per
cycle in each of its two banks (bank ``qpn[0]``), so four streams of distinct queue pairs are served at full
rate when each cycle offers one even and one odd queue pair. Queue pairs that all fall in one bank are
looked up at one per cycle in total, which gives each of four streams a fragment every fourth cycle. A
stream that repeats the queue pair of its previous fragment needs no lookup.

Top level ports
---------------

Ingress streams
~~~~~~~~~~~~~~~

Stream ``k`` (0 to 3) uses slice ``k`` of each packed vector. Clock ``clk``.

================= ====== ===== ==============================================================
Port              Dir    Width Meaning
================= ====== ===== ==============================================================
``ing_valid``     in     4     beat valid
``ing_ready``     out    4     beat accepted on this edge when valid
``ing_first``     in     4     first beat of a fragment; header fields are read on this beat
``ing_data``      in     1024  payload, 256 bits per stream
``ing_qpn``       in     96    queue pair number, 24 bits per stream
``ing_offset``    in     128   message offset of the first byte, 32 bits per stream
``ing_length``    in     52    fragment length in bytes, 13 bits per stream, 1 to 4,096
``ing_last_frag`` in     4     last fragment of its message
================= ====== ===== ==============================================================

A fragment has ``ceil(L / 32)`` beats, the first one marked by ``ing_first``. Bytes of the last beat beyond
the fragment are ignored. A beat with ``ing_first`` low arriving when no fragment is open is dropped and
sets no error. A beat with ``ing_first`` high while a fragment is open is taken as a payload beat of the
open fragment and sets ``ERROR.INGRESS``. A fragment with ``L`` = 0 or ``L`` > 4,096 is dropped and sets
``ERROR.INGRESS``. Every later beat is dropped too, up to the next beat with ``ing_first`` high, which
starts a new fragment. ``ing_ready`` may fall at any edge. Its behaviour in a core reset is given in
Resets.

AXI4 read port
~~~~~~~~~~~~~~

Master, clock ``clk``, reset ``rst_n`` (shared with the host fabric).

================ === ===== =======================================================
Port             Dir Width Meaning
================ === ===== =======================================================
``axr_arvalid``  out 1
``axr_arready``  in  1
``axr_arid``     out 4     staging window 0 to 15
``axr_araddr``   out 64    window address, 32-byte aligned
``axr_arlen``    out 8     ``WINDOW_BEATS`` - 1 (1 for 4 entries)
``axr_arsize``   out 3     5 (32 bytes)
``axr_arburst``  out 2     INCR
``axr_rvalid``   in  1
``axr_rready``   out 1
``axr_rid``      in  4
``axr_rdata``    in  256
``axr_rresp``    in  2     anything but OKAY sets ``ERROR.READ``; the window is taken as all zero lengths
``axr_rlast``    in  1
================ === ===== =======================================================

At most 16 reads are outstanding, each with its own ID. Read data of different IDs may interleave beat by
beat. ``axr_rready`` is high whenever ``axr_rvalid`` may arrive, because staging rows are reserved before
the read is issued.

AXI4 write ports
~~~~~~~~~~~~~~~~

Two identical masters, ``axw0_`` (lanes 0 and 1) and ``axw1_`` (lanes 2 and 3), clock ``clk``, reset
``rst_n``.

=================== === ===== ===================================================
Port                Dir Width Meaning
=================== === ===== ===================================================
``axwN_awvalid``    out 1
``axwN_awready``    in  1
``axwN_awid``       out 4     lane number in bits 1:0, bits 3:2 zero
``axwN_awaddr``     out 64    32-byte aligned
``axwN_awlen``      out 8     beats - 1, at most 15
``axwN_awsize``     out 3     5
``axwN_awburst``    out 2     INCR
``axwN_wvalid``     out 1
``axwN_wready``     in  1
``axwN_wdata``      out 256
``axwN_wstrb``      out 32
``axwN_wlast``      out 1
``axwN_bvalid``     in  1
``axwN_bready``     out 1     always high out of reset
``axwN_bid``        in  4
``axwN_bresp``      in  2     anything but OKAY sets ``ERROR.WRITE``
=================== === ===== ===================================================

A write port passes whole bursts: once a lane's AW is granted, that burst's W beats follow before the
other lane's. The two lanes of a port are served round-robin at each burst. AW may lead W by several bursts.

APB
~~~

APB3 slave, clock ``pclk``, reset ``presetn``.

================ === ===== ================================================
Port             Dir Width Meaning
================ === ===== ================================================
``apb_psel``     in  1
``apb_penable``  in  1
``apb_pwrite``   in  1
``apb_paddr``    in  12    byte address, bits 1:0 ignored
``apb_pwdata``   in  32
``apb_prdata``   out 32
``apb_pready``   out 1     low for wait states while the core answers
``apb_pslverr``  out 1     unmapped address, or a core register during a core reset
================ === ===== ================================================

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== === ===== =============================================================
Port           Dir Width Meaning
============== === ===== =============================================================
``clk``        in  1     core clock, 909 ps
``rst_n``      in  1     core reset, active low, asynchronous to ``clk`` at the pin
``pclk``       in  1     APB clock, 10 ns, asynchronous to ``clk``
``presetn``    in  1     APB reset, active low
``scan_en``    in  1     scan shift; also forces every SRAM enable low
``test_mode``  in  1     opens every clock gate
``scan_in``    in  21    chains 0 to 3 ``clk`` logic of the top, 4 ``pclk`` logic,
                         5 + 4 l + c chain c of lane l
``scan_out``   out 21    as ``scan_in``
============== === ===== =============================================================

The periods in the table are the rated periods of functional mode, with no phase relation between the two
clocks, and other periods are not rated. In scan shift both clocks run at 10 ns.

Hold ``rst_n`` low for at least 16 ``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles, with the
clocks running. At power-up you can assert both resets together and release them in either order. In
functional mode ``scan_en`` and ``test_mode`` are 0.

Registers
---------

Registers are 32 bits wide and live in the core clock domain. An APB access crosses into it by a
four-phase request and acknowledge, so every access has wait states. Reserved bits read 0 and ignore
writes. Counters wrap.

======= =============== ====== ======================================================= ===========
Address Name            Access Fields                                                  Reset
======= =============== ====== ======================================================= ===========
0x000   ``CTRL``        RW     bit 0 ``ENABLE``: new fragments accepted only when 1    0x00000001
0x004   ``SGL_BASE_LO`` RW     bits 31:0 of ``SGL_BASE``, which must be a multiple of  0x00000000
                               64 bytes (``WINDOW_DEPTH`` x 16)
0x008   ``SGL_BASE_HI`` RW     bits 63:32 of ``SGL_BASE``                              0x00000000
0x00C   ``SGL_SHIFT``   RW     bits 5:0, 7 to 18; other values are taken as 18 and     0x0000000C
                               read back as written
0x010   ``INVALIDATE``  WO     bits 23:0 queue pair; reads 0
0x014   ``STATUS``      RO     bit 0 ``IDLE``: no fragment, refill or write in flight
0x018   ``ERROR``       W1C    bit 0 ``READ``, 1 ``WRITE``, 2 ``INGRESS``, 3 ``LIST``,  0x00000000
                               4 ``ORDER``
0x020   ``FRAGMENTS``   RO     fragments accepted, counted when the directory lookup   0
                               of the first beat is made; a fragment dropped for its
                               length is not counted
0x024   ``WRITES``      RO     write bursts, counted at the AW handshake               0
0x028   ``REFILLS``     RO     windows read                                            0
0x02C   ``MISSES``      RO     directory misses                                        0
0x030   ``EVICTIONS``   RO     installed queue pairs evicted; an ``INVALIDATE`` is not 0
                               counted
======= =============== ====== ======================================================= ===========

Any other address completes with ``apb_pslverr`` and no effect. A write to ``SGL_BASE`` or ``SGL_SHIFT``
while a message is in flight gives undefined placement for that message.

With ``ENABLE`` at 0, no new fragment is accepted: a first beat waits with ``ing_ready`` low, and a fragment
whose first beat was taken is taken whole and completes.

``STATUS.IDLE`` is sampled once, when the core side takes the access. A fragment is in flight from the edge
that takes its first beat, so a first beat that is offered and refused does not count. An event in the
cycle in which a write to ``ERROR`` clears its bit leaves the bit set.

A write to ``INVALIDATE`` removes the queue pair from the directory if it is installed. If its slot is
idle, the entry is cleared at once and the slot freed. If fragments of it are already past the directory,
the entry is marked draining: it gives no more hits, and every lookup that maps to it waits until those
fragments are done. The entry is then cleared and the slot freed. The next fragment of the invalidated
queue pair therefore misses only after its older fragments are done, so its writes stay in order. The
access waits, with ``apb_pready`` low, while an entry that an earlier ``INVALIDATE`` marked draining still
drains. An invalidate and a hardware install of the same directory entry are applied in the order in
which the directory bank takes them. An install that is taken first is removed by the invalidate. An
invalidate taken first finds nothing, and the install stands.

Directory and slots
-------------------

This section is visible only through performance and the counters, but the testbench relies on it to
place traffic on chosen lanes.

The directory holds 512 entries, banked on ``qpn[0]`` and direct mapped on ``qpn[8:1]``, each with the tag
``qpn[23:9]``, the lane and the slot. A fragment whose queue pair is installed (a hit) goes to that lane and
slot. A slot is busy from the hit until the fragment is done, which is when its last write has left the
write port or the fragment has been discarded. Misses of different streams are installed one at a time,
the streams taken round-robin (from stream 1 after a core reset). On a miss:

1. If the entry holds another queue pair whose slot is busy, that queue pair is evicted when the miss is
   decided, and its slot is reserved. The miss is installed there once the slot is no longer busy. Until
   then every later lookup that maps to this entry waits, and an ``INVALIDATE`` of the evicted queue pair
   finds nothing. Lookups of other entries go on.
2. If the entry holds another queue pair whose slot is idle, that queue pair is evicted and its slot is
   reused.
3. Otherwise a free slot is taken, in the next lane after the lane of the previous install, round-robin,
   that has one. After a core reset the first install goes to lane 0. A lane's free slots are taken lowest
   number first.
4. With no free slot anywhere, an idle installed slot is evicted, chosen round-robin in the order lane 0
   slot 0 to lane 3 slot 63, from the slot after the previous victim of this rule (from lane 0 slot 0
   after a core reset). With every slot busy, the miss waits until one is done.

A miss that waits under rule 4 reads the directory again once a slot is done, and a hit on an entry for
which a miss is waiting also waits, so fragments of one entry keep their order. A lookup that has read an
entry sees every write to that entry made before it compares. A miss never waits for a later fragment.
Each install counts in ``MISSES``, each eviction in ``EVICTIONS`` when it is decided. The directory row's
remaining 11 bits are written as zero. A slot's window number is kept in its lane, because the lane is
where windows advance, so a window step costs the directory nothing.

Resets
------

======================= ================================================================================
Event                   Outcome
======================= ================================================================================
``rst_n`` low alone     Everything in ``clk`` resets: registers return to their reset values, the
                        directory is empty, all slots free, in-flight fragments are lost, counters clear.
                        ``ing_ready`` falls within 3 cycles after ``rst_n`` falls, and beats taken before
                        it falls are lost. It stays low for the rest of the reset and up to 8 cycles after
                        it. Both AXI ports return to idle with no request outstanding, because ``rst_n`` is
                        also their interface reset on the host fabric side: ``axr_arvalid``,
                        ``axw*_awvalid`` and ``axw*_wvalid`` are low while ``rst_n`` is low, from the
                        moment it falls. After the reset each stream
                        drops beats until its next ``ing_first`` beat. APB accesses during the core reset
                        complete with ``apb_pslverr`` and have no effect. The APB side sees the core reset
                        through a synchronizer, so an access that starts up to 3 ``pclk`` cycles after
                        ``rst_n`` rises may also complete with ``apb_pslverr`` and no effect. Traffic on
                        ``pclk`` is unaffected.
``presetn`` low alone   The APB slave returns to idle. An access in flight is abandoned: a write, an
                        ``INVALIDATE`` included, may or may not take effect. Traffic goes on, and registers
                        are otherwise unaffected. The next access waits until the core side has finished
                        the previous request, then completes normally. While ``presetn`` is low, as seen
                        through its own synchronizer in ``clk``, the core side of the APB crossing takes no
                        new request, because the APB side's request has no defined value until its reset
                        has acted.
======================= ================================================================================

Lane partition ports
--------------------

``rsp_lane`` registers every data and control input and output at its boundary, except the clock, the
reset, ``scan_en``, ``test_mode`` and the scan ports. Its interfaces use valid and credit: a sender keeps a
credit counter, starting at the receiver's credit count out of reset, sends only with a credit, and adds
one for each credit returned. The receiver returns a credit whenever it can take one more transfer than the
sender may still send, and never grants more than its credit count.

Inbound fragments (top to lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ======================================================================
Port              Dir Width Meaning
================= === ===== ======================================================================
``in_valid``      in  1     one beat, needs an inbound credit (``INBOUND_CREDITS`` = 8)
``in_first``      in  1     first beat; header fields valid
``in_new``        in  1     first fragment since the slot was installed: drop the slot's window
``in_slot``       in  6
``in_qpn``        in  24
``in_offset``     in  32
``in_length``     in  13
``in_last_frag``  in  1
``in_data``       in  256
``in_credit``     out 1     room for one more beat
================= === ===== ======================================================================

Beats of one fragment arrive in order, and fragments are never interleaved on one lane.

Refill (lane to top and back)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== === ===== ================================================================
Port                 Dir Width Meaning
==================== === ===== ================================================================
``refill_valid``     out 1     request a window; held until ``refill_ack``
``refill_qpn``       out 24
``refill_slot``      out 6
``refill_window``    out 12    window number (``WINDOW_NUMBER_WIDTH``)
``refill_ack``       in  1     request taken
``entry_valid``      in  1     one scatter entry; the lane always accepts it
``entry_slot``       in  6
``entry_index``      in  3     0 to ``WINDOW_DEPTH`` - 1, in order, one window at a time
``entry_address``    in  64
``entry_length``     in  32    0 for every entry of a window whose read failed
``entry_last``       in  1     last entry of the window
==================== === ===== ================================================================

A lane has at most one window request per slot outstanding. While it waits, the fragment that needs the
window and all later fragments of the lane wait.

Writes (lane to top)
~~~~~~~~~~~~~~~~~~~~

===================== === ===== ============================================================
Port                  Dir Width Meaning
===================== === ===== ============================================================
``aw_valid``          out 1     one burst address, needs a credit (``WRITE_ADDRESS_CREDITS`` = 4)
``aw_address``        out 64    32-byte aligned
``aw_length``         out 4     beats - 1
``aw_credit``         in  1
``w_valid``           out 1     one beat, needs a credit (``WRITE_DATA_CREDITS`` = 4)
``w_data``            out 256
``w_strobe``          out 32
``w_last``            out 1
``w_credit``          in  1
``w_left``            in  1     one of the lane's bursts has left the write port, its address
                                and last beat both
===================== === ===== ============================================================

Status (lane to top)
~~~~~~~~~~~~~~~~~~~~

=================== === ===== ==========================================================================
Port                Dir Width Meaning
=================== === ===== ==========================================================================
``done_valid``      out 1     a fragment is done: every burst up to its last write has left the
                                write port (``w_left``), or it was discarded
``done_slot``       out 6
``lane_idle``       out 1     no fragment, beat, window request or write in the lane, and none
                                of its bursts waits in the write port
``error_list``      out 1     pulse: ``ERROR.LIST`` event
``error_order``     out 1     pulse: ``ERROR.ORDER`` event
=================== === ===== ==========================================================================

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

============= === ===== ======================================================
Port          Dir Width Meaning
============= === ===== ======================================================
``clk``       in  1     the lane's gated clock from the top
``rst_n``     in  1     synchronous, from the top's per-lane reset register
``scan_en``   in  1
``test_mode`` in  1
``scan_in``   in  4
``scan_out``  out 4
============= === ===== ======================================================

.. _Valaam-RSP plan: plan.rst
