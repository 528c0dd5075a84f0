Testbench: first runs on the whole design
=========================================

The self-checking testbench (``tb/``) was written from the interface specification and run on the whole
RTL in the four-state simulator and in Verilator with ``scripts/run_bench.sh both``. Each run compares the
host memory image byte by byte with the reference model, checks every byte enable, burst boundary and
AXI field, and reads the registers back.

First results
-------------

On the first complete RTL, eight of the twelve runs passed in the simulator and none in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Run
     - First failure
     - Cause and fix
   * - every run, Verilator
     - ``install: no progress after 20000 cycles``, with FRAGMENTS, MISSES and REFILLS at 0
     - The design logic fed only by ingress fields that the bench's class wrote through its interface
       handle was never evaluated again in Verilator, so every beat reached the design with length 0 and
       was dropped. The bench now drives the ingress pins from module variables copied 1 ps after the
       class sets them. A null handle on a stray beat (Verilator evaluates both sides of ``&&``) was also
       fixed in the bench.
   * - ``+test=rates``
     - ``beat rate 96% is below 100%``
     - The lane returned an inbound credit only when a buffered beat was used, and lost about 4 cycles at
       each fragment boundary. The lane now stores 14 beats and returns a credit when it has room for
       every beat the top may still send.
   * - ``+test=evict``
     - A1, B1, A2 on one directory entry never completed
     - A2's hit marked A's slot busy while B1's miss waited for that slot to go idle (DR-01 again). A hit
       behind an older miss of its stream now marks nothing busy until it reaches the head.
   * - ``+test=evict``
     - 119 of 256 installs not round-robin
     - The bench sent installs every 8 cycles, faster than a lane reads first windows, so installs of two
       streams reached the allocator out of the order sent. The installs are now 16 cycles apart.
   * - ``+test=errors``
     - ERROR read 0x01 after a read error, 0x09 expected
     - The lane's list error came about 20 cycles after the read response. A read error now sets ``LIST``
       with ``READ``, since the window is taken as all zero lengths.
   * - ``+test=random +seed=1``
     - bytes written past the end of a scatter segment
     - The page cut at stage 12 took the carry of base and offset out of the page for a page crossing. It
       is now bit 12 of one sum, corrected by that carry.

After these fixes every run passes in both simulators (see the runs table for the commit). Seeds 2 to 12 of
``+test=random`` also passed in the simulator.

Figures
-------

=========================== ======== ============ ===================================================
Figure                      Value    Limit        Run
=========================== ======== ============ ===================================================
``latency_cycles``          20       at most 20   ``+test=latency``, worst over lone fragments after
                                                  every gate closed and 32 back-to-back one-byte
                                                  fragments of one queue pair
``beat_rate_pct``           100      at least 100 ``+test=rates``, one lane, 4,096-byte fragments
``packet_rate_pct``         50       at least 50  ``+test=rates``, one lane, one-beat fragments
``fragment_rate_pct``       100      100          ``+test=workload``, every lane
``one_bank_rate_pct``       100      stated rate  ``+test=rates``, queue pairs all in one bank
=========================== ======== ============ ===================================================

Weaknesses
----------

- The latency figure sits at the limit. Lone fragments take 18 to 19 cycles, and the lane spends 13 where
  the plan gave it 12.
- The long fragments of the rates run start one byte before a page end, so each writes 129 lines from 128
  beats, which the specification allows to cost one cycle more than its beats. The run reads 100% because
  the lane's store absorbs those cycles over eight fragments; a longer run of the same traffic would read
  99%. Page-aligned fragments would measure the stated rate exactly.
- Some checks have not yet been seen to fail: the page-crossing burst check, ``awsize``, ``awburst`` and
  alignment, AW, W and AR holding still, ``rready`` and ``bready``.
- Only ``+seed=1`` of the random run is among the twelve runs.
