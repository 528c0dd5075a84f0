Mutants: second runs
====================

The top's mutant check had caught 23 of the 30 mutants drawn over all modules, where 26 are needed (runs
record "Mutants: first runs"). Each survivor was answered with a bench case written from the
specification, and the check was run again on both levels with
``signoff run signoff/NAME.toml --only mutants -j 4``. The RTL was not changed for any mutant, and the
draw was left at its default seed.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 14 14

   * - Run
     - Bench
     - RTL
     - All modules
     - Control logic
   * - ``build/bench/top-mutants``
     - ``cc29eee``
     - before the carry-tree adder moved into the package
     - 25 of 30
     - 14 of 20
   * - ``build/bench/top-mutants2``
     - ``70dd537``
     - adder in the package, APB reset seen in ``clk``
     - 26 of 30
     - 16 of 20
   * - ``build/bench/top-mutants3``
     - ``ae01e62``
     - as above
     - 26 of 30
     - 17 of 20
   * - ``build/bench/top-mutants4``
     - ``d7a1c68``
     - as above
     - 26 of 30
     - 18 of 20
   * - ``build/bench/top-mutants5``
     - ``8563a66``
     - as above
     - 26 of 30
     - 18 of 20
   * - ``build/bench/lane-mutants-before``
     - ``cc29eee``
     - as above
     - 26 of 30
     - 16 of 20
   * - ``build/bench/lane-mutants4``
     - ``d7a1c68``
     - as above
     - 27 of 30
     - 17 of 20
   * - ``build/bench/lane-mutants5``
     - ``8563a66``
     - as above
     - 28 of 30
     - 17 of 20

With the new cases the top catches 26 of 30 mutants over all modules and 18 of 20 in control logic, and
the lane 28 of 30 and 17 of 20. The bars are 26 of 30 and 14 of 20. The first top run read the RTL just
before the carry-tree adder moved into ``rsp_pkg``, so its draw differs in a few places from the later
ones. The lane's run before these cases used the bench of ``cc29eee`` with only the APB pin copy added
(see the coverage record), on the same RTL as the runs after them.

Cases that answer the survivors
-------------------------------

==================================================== =========================================================
Survivor                                             Case
==================================================== =========================================================
bit 5 of the eviction counter stuck at 0             ``MISSES`` less ``EVICTIONS`` checked against the queue
                                                     pairs that stay installed (256 in ``+test=evict``, the
                                                     directory entries used in ``+test=random``)
bit 2 of the stage 14 slot stuck at 0 in the         single bytes back to back in slot 63 of every lane, whose
residue's buffer forward                             number has every bit set
bit 2 of slot 130's busy count inverted (control)    1, 2, 4 and 8 fragments piled up in every slot, then every
                                                     directory entry taken over
stream 1 never keeps a hit in its last-lookup        each stream repeating a queue pair while two others keep
register (control)                                   the bank's lookups busy (``FIGURE repeat_rate_pct``)
stage 8's slot loaded in every cycle (control)       four-piece messages ahead of single pieces of two other
                                                     slots of the lane
one fragment table entry of lane 3 never linked      each write beat of the single-byte runs compared with the
(control)                                            hold rule, held bytes in table entries of both parities
lane: the writer's line queue and burst queue        the same fragments piled up behind stalled writes
pointers (all modules and control)
lane: a propagate term stuck at 1 in the cursor's    the first window of two 512 MiB lists ending just below
end subtraction                                      2**31, with lengths that vary by less than 256 bytes
==================================================== =========================================================

Each top survivor above was made by hand on a copy of the RTL and run with ``RTL_DIR`` set, and failed
the bench with its case. The lane's writer pointers were caught in the check itself
(``build/bench/lane-mutants4``). The lane's propagate term was run against the check's own mutated netlist,
built again with the new bench from the command file beside its log. Two further hand mutants of the
carry-tree adder, a generate bit stuck at 0 at bit 30 of the cursor's window subtraction and at bit 27 of
the destination add, passed ``+test=refill`` before and fail it with the 512 MiB segments up to message
offset 2**32, because the bench's offsets had stayed below 2**25.

Survivors left at the top
-------------------------

None of these could be caught at the ports by a case from the specification. The reasons come from
reading the RTL and are not proofs.

``u_lane0.u_segment.s7_byte_index[8]`` stuck at 0
   Bits 5 and up of a piece's byte index feed only the address stage's first-piece flag, which compares
   the whole index with zero. Stuck at 0, bit 8 turns an index of exactly 256 into 0, so a later piece is
   taken as a first one. That flag only lets a piece pick up a held line, and every later piece of a
   fragment finds the held line already written by its first piece (see the next survivor).

``u_lane0.u_address.s11_first`` stuck at 1
   Every piece is taken as a first piece. The flag only gates the held-line lookup, together with the
   held-done flag, which the fragment's first piece always sets when it writes or merges the held line,
   and the lookup of a fragment without a held line finds none. A piece marked first therefore changes no
   line.

``u_refill.deliver_rows_left`` stuck at 1
   The refill unit reads a third staging row, never written, after a window's two rows. That read lands in
   the entry pair only after the window's last entry has left, and the next window's start reloads the
   pair's state and reads its own rows, so no entry changes. Only the staging SRAM sees one more read per
   window.

``u_lane2``: the burst-first term inverted in ``bursts_in_flight``
   Every burst queued or in flight holds its first line among the lines that ``line_room`` counts, so
   ``burst_room`` never limits a line that ``line_room`` lets through. The inverted term counts one burst
   more when stage 16 holds no first line, which delays a line only while the burst queue is nearly full,
   that is, while AW is stalled; and one less when it holds one, which ``line_room`` covers. Data, order
   and bursts stay the same, and the specification states no rate under write backpressure.

``g_stream[2].u_ingress``: ``entry_clear`` inverted in ``gate_enable`` (control)
   The stream's clock gate stays open in almost every cycle. That costs power and changes no function.

``u_refill.lane_pointer[0]`` stuck at 1 while no request is taken (control)
   The refill unit's round-robin over the lanes starts from another lane. The specification sets no
   order among the lanes' window requests, every request is still served, and no lane can be passed over
   for good.

Survivors left at the lane
--------------------------

As at the top, these reasons come from reading the RTL and are not proofs.

``u_refill.row[114]`` stuck at 1 while the row's word 3 is not written
   Bit 114 is bit 18 of entry 3's length. It goes to 1 while entries 0 to 2 of a window arrive, and entry
   3, the last of every window, writes it before the row goes to the lengths SRAM. The lane has one window
   in flight at a time, so no entry of the next window arrives before that write.

A generate term stuck at 1 in the carry tree of ``difference[3]``, the carry into bit 16
   The difference of the window's last entry is used only to bound the first piece in that entry, capped
   at 4,096 bytes, and as the length of a piece cut at the window's end from its low 13 bits. A fragment
   never has more bytes left in the last entry than that entry holds, since the rest is cut at the window
   end, so a difference that is too large by 2**16 changes no piece. This one was located by tracing the
   mutated net through the netlist to the carry into bit 16 of that sum.

``u_segment.resume_window_max`` stuck at 0, and ``u_segment.r9_force_drop`` stuck at 0 (control)
   Both remove the forced drop of a fragment's rest after a split at the last window number. The rest then
   reaches stage 9 with the slot's window still at the last number, where the overflow at the last window
   drops it in the same way, with the same list error.

``u_address.rst_n`` stuck at 1 in the reset of ``table_next_continues`` (control)
   A stale continue flag is read only together with the next-present flag, which is reset, and both are
   written when a following fragment links to the entry.

The lane's survivor with a propagate term stuck at 1 in the cursor's end subtraction (carry into bit 31)
was caught by the change of the 512 MiB lists in ``8563a66``.

Weaknesses of the bench that these runs showed
----------------------------------------------

- The eviction counter was only required to be above zero, and the single-byte runs only counted write
  beats, in slot 0 and with held bytes in table entries of one parity.
- The message offsets stayed below 2**25, so the high bits of the cursor and address adders never
  generated a carry.
- The repeated queue pairs were never rated under load, so a last-lookup register that fails was only
  slower, never seen.
- Two fragments of different slots never waited at stages 8 and 9 together.
- No check measures timing under write backpressure, which the specification leaves open, so the
  burst-room survivor stays.
- Only ``+seed=1`` of ``+test=random`` is among the twelve runs.

Time
----

The twelve runs took 17 s together in Verilator on an idle machine and up to 25 s while other jobs
shared the cores (``+test=refill`` 5 to 8 s, ``+test=errors`` 4 to 8 s, which now reads all 4,096 windows
of the longest list), against the 40 s allowed. They also pass in the four-state simulator. The top's
mutant check took 1,770 s in ``build/bench/top-mutants5`` and the lane's 633 s in
``build/bench/lane-mutants5``.
