Mutants: first runs
===================

The sign-off command's mutant check was first run on both levels once every bench run passed
(``signoff run signoff/NAME.toml --only lock,design,bench,mutants``).

No-mutant runs failed on the RTL as synthesis reads it
------------------------------------------------------

With no mutant on, ``+test=refill`` wrote wrong bytes and raised ``ERROR.LIST`` on the RTL as Yosys reads it,
while the original RTL passed in Verilator (also with ``--x-assign unique``) and in the four-state
simulator. Swapping one lane module at a time for its synthesized form found ``rsp_lane_refill``: the write
``row[32*entry_pin_index +: 32] <= entry_pin_length`` was read as a shift with undefined fill, so the
lengths row held random bits. Each row word is now written through a compare on the entry index, with the
same behaviour, and every no-mutant run passes at both levels.

Catch rates
-----------

======================= ================ ================ ============ ==========================
Level and draw          First run        After new cases  Bar          Run
======================= ================ ================ ============ ==========================
lane, all modules       25 of 30         26 of 30         26 of 30     ``--out build/mutbench/lane``
lane, control logic     14 of 20         15 of 20         14 of 20
top, all modules        23 of 30         23 of 30         26 of 30     ``make ci`` on a clean clone
top, control logic      13 of 20         14 of 20         14 of 20
======================= ================ ================ ============ ==========================

The new cases are large scatter segments (1 KiB to 16 MiB, with offsets across 64 KiB to 16 MiB carries)
in ``+test=refill``, 96 back-to-back one-byte fragments per lane with an exact count of write beats in
``+test=residue``, and a fragment past the end of a list at ``SGL_SHIFT`` = 7 in ``+test=errors``. The
first caught the segment stage's 4,096-byte limit inverted, the second the inbound link table's bit 7 stuck
at 0.

Survivors left at the lane: the window-number limit at the list end (reached only by a 16,384-entry list,
too long for a bench run), bit 114 of the refill row (overwritten by entry 3 in every window, so it may
not be observable), the writer's burst pointer bit 1 inverted, three bits of the cursor and segment carry
trees, the writer's line slot pointer and the inbound reset term in ``table_next_continues``. The reasons
given for the first three come from reading the RTL, not from a proof.

The top's mutant check took 1,934 s in the clean-clone run of ``make ci`` (32 minutes in all, green), most of
CI's time. Its control draw now passes; its survivors over all modules are listed in ``signoff/pending``.
