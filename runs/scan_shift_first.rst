Scan shift simulation: first runs
=================================

The scan shift simulation checks every chain of a netlist as it is stitched. You run it with
``make scan-sim-lane`` and ``make scan-sim-top``. Both read the placed netlists by default, and
``SCAN_LANE_NETLIST`` and ``SCAN_TOP_NETLIST`` name others, such as the final ones. The runs below used
``CPUS=8-9 THREADS=2``.

How it works
------------

``scripts/scan_shift_trace.py`` follows each chain in the netlist from ``scan_in[k]`` through buffers and
inverters to the scan input of the next flop, and into a lane where the top passes its chains through, until
it reaches ``scan_out[k]``. It counts the flops and the inversions on the way (each ``SDFH`` flop has only
``QN``, so every flop inverts), finds the clock port behind each flop, and fails on a broken link, a fork, a
loop, a chain that ends on another chain's output, a chain with more than one clock, or a scan flop in no
chain. The lengths and polarities go into a package for the bench.

``tb/rsp_scan_shift_tb.sv`` then holds ``scan_en`` and ``test_mode`` at 1, runs ``clk`` and ``pclk`` at
100 MHz, and shifts a pseudo-random pattern (seed 1) into every chain at once for the longest chain plus 512
cycles. It passes a chain when its output stays unknown for exactly the chain's length (the flops start
unknown in four states) and then repeats the input delayed by that length, inverted where the trace says so.
The cells are modelled from their Liberty functions, the clock gate by ``models/ICGx1_ASAP7_75t_R.v`` and
the SRAMs by the models in ``models/``.

Results
-------

Lane, ``build/lane/placed.v`` (placed and stitched, 12,961 flops), and the same chains in the routed lane
netlist ``final.v``:

===== ====== ============ ====== ======
Chain Flops  Output       Clock  Result
===== ====== ============ ====== ======
0     3,241  inverted     clk    pass
1     3,241  inverted     clk    pass
2     3,241  inverted     clk    pass
3     3,238  true         clk    pass
===== ====== ============ ====== ======

Top, ``build/top/placed.v`` with four copies of ``build/lane/placed.v`` (20,863 flops of its own, 72,707 in
all), and the same with four copies of the routed lane:

=========================== ============== ============ ====== ======
Chains                      Flops          Output       Clock  Result
=========================== ============== ============ ====== ======
0, 1, 2                     5,194 each     true         clk    pass
3                           5,192          true         clk    pass
4                           89             inverted     pclk   pass
5 + 4 l, 6 + 4 l, 7 + 4 l   3,241 each     inverted     clk    pass
8 + 4 l                     3,238          true         clk    pass
=========================== ============== ============ ====== ======

Each lane's chains reach the top's ports with their lengths and polarities unchanged, for every lane ``l``
from 0 to 3.

The routed top (``final.v``, with four routed lanes) comes from a later RTL with a third reset
synchronizer (two more flops) and was placed again, so its own chains differ. All 21 pass (72,709 flops,
20,865 of them the top's own):

=========================== ============== ============ ====== ======
Chains                      Flops          Output       Clock  Result
=========================== ============== ============ ====== ======
0, 3                        5,194 each     true         clk    pass
1                           5,195          inverted     clk    pass
2                           5,193          inverted     clk    pass
4                           89             inverted     pclk   pass
lanes' chains               as above       as above     clk    pass
=========================== ============== ============ ====== ======

Its first run stopped in the trace with ``no model for cell ICGx5_ASAP7_75t_L``: the routed top uses a sized
clock gate, and the cell reader leaves clock gates out. The tracer now writes a model for each clock gate
that a netlist uses, after checking in its Liberty cell that it is a latch before a positive edge with
``GCLK = CLK & IQ`` and the enable and test pins. A few lines of the top's run::

   scan trace: chain 4: 89 flops, output inverted, clocks pclk
   scan trace: 72707 flops in chains, 72707 scan flops in the design
     SCAN chain 4 PASS length 89 inverted 1 first known output at cycle 89, 5617 bits compared
     SCAN chain 8 PASS length 3238 inverted 0 first known output at cycle 3238, 2468 bits compared
   scan shift top: PASS, 21 chains of 72707 flops in 44 s

===================================== =============================== ======
Run                                   Netlist                         Time
===================================== =============================== ======
``make scan-sim-lane``                lane placed                     12 s
``make scan-sim-lane``, final lane    lane routed, 390,000 fill cells 23 s
``make scan-sim-top``                 top placed, four placed lanes   44 s
``make scan-sim-top``, final lane     top placed, four routed lanes   63 s
``make scan-sim-top``, final netlists top routed, four routed lanes   100 s
===================================== =============================== ======

About half of each run is the trace and the cell models. The simulation itself took about 5 s for the lane
and 17 s for the top.

Bad inputs
----------

``make scan-sim-bad`` runs the script on bad inputs, each of which must fail. All six failed (90 s).

========================= ============================================== ==================================
Case                      Input                                          How it failed
========================= ============================================== ==================================
missing netlist           a netlist path that does not exist             ``FAIL missing``
time limit                the placed lane with a limit of 1 s            ``simulation passed its limit``
no simulator              the placed lane with no simulator on the path  ``simulator exit 127``
scan enable low           a copy of the lane with one flop's ``SE`` at 0 chain 1 failed in the simulation:
                                                                         269 of 512 bits wrong, known
                                                                         outputs from cycle 2,966
broken link               a copy of the lane with one flop's ``SI`` at 0 the trace stopped with ``chain
                                                                         broken`` after the flop before it
lanes crossed             a copy of the top with two of lane 0's scan    the trace found chain 7 ending on
                          inputs swapped                                 ``scan_out[8]``
========================= ============================================== ==================================

The first bad-input run also caught a fault of the tracer itself: it did not read the ``integer``
declaration that the SRAM models had just gained, and stopped. It now skips such declarations.

What this does not cover
------------------------

The simulation is of shift alone, with cells that have no delay, so it shows connectivity, order, length and
polarity but neither capture nor hold margins on the shift paths, which the sign-off command's shift mode
times.
