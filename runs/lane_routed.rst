Lane: clock tree, routing and GDS
=================================

The lane was taken from its placement to GDS with ``make final-lane views-lane``: clock tree and repair at
the slow and fast corners (``flow/cts.tcl``), global route with repair on its wires
(``flow/global_route.tcl``), detailed route and fill (``flow/route.tcl``), the ECO stage
(``flow/eco.tcl``), the final files (``flow/final.tcl``) and the GDS merge (``flow/merge_gds.py``). The
RTL is that of commit ``c230ee2`` (the carry-tree adder in the package), 50,381 synthesized cells.

Clock tree
----------

The tree is built on M5 estimates with low-threshold buffers and a skew bound of 30 ps. The six SRAM
clock pins are taken off the clock net before the tree is built and hung on it afterwards, because the tree
builder would give them a tree of their own. Three ways of hanging them were tried on the same placement.

==================================================== ================== ==================== ============
SRAM clock pins                                      SRAM latency (SS)  Register latency     Setup skew
==================================================== ================== ==================== ============
on the nearest leaf net, beside 14 registers         308 to 355 ps      about 202 ps         168 ps
on the net that feeds the nearest leaf buffer        254 to 365 ps      about 125 ps         177 ps
own ``BUFx4`` at the pins, fed like a leaf buffer    about 313 ps       about 207 ps         108 ps
own ``BUFx16f`` at the pins, fed like a leaf buffer  up to 277 ps       about 202 ps         91 ps
==================================================== ================== ==================== ============

The second way, tried in a scratch session, loaded the long fourth-level nets with the SRAMs' 25 fF pins
and broke setup (-58.4 ps). The last way is kept: an SRAM pin loads as much as a leaf of registers, so it
gets the largest tree buffer. The clock reaches the SRAMs up to 75 ps after the registers, which costs the
SRAM read paths nothing (they have over 400 ps to spare) and adds hold buffers on the SRAM inputs::

   clkbuf_5_8__f_clk/Y (BUFx16f_ASAP7_75t_L)                43   55.4   56.9   51.4  185.3
   sram_clock7601/Y (BUFx4_ASAP7_75t_L)                      1   35.0  123.8   75.0  260.3
   u_address.u_odd.g_256x64.u_macro/clk (fakeram_256x64)               145.0   53.1  313.4

The tree has 979 buffers, a latency of 225 to 230 ps and 5.4 ps of skew by the tree builder (40 ps by the
timer, derates included).

Figures
-------

Setup is at the slow corner and hold at the fast corner, each read with the other corner loaded beside it.
The routed figures are on extracted wires.

================== =========== =========== ============================================== =============
Stage              Setup WNS   Hold WNS    Other                                          Hold buffers
================== =========== =========== ============================================== =============
placed             +36.4 ps    not timed   ideal clocks
tree, before       +13.9 ps    -46.5 ps
tree, repaired     +11.7 ps    +12.0 ps                                                   1,033
global route       +8.4 ps     +4.0 ps     3 gcell edges over the held-back capacity,
                                           none over the tracks
global, repaired   +25.3 ps    +12.2 ps                                                   378 more
detailed route     +30.3 ps    +6.7 ps     0 router markers after 6 passes (5,389 in the
                                           first), 0 antenna violations, 0 wiring faults
ECO                +28.3 ps    +8.4 ps     nothing to repair
final              +28.3 ps    +8.4 ps     59,700 cells with taps, 13,832 um2 of cells and
                                           macros (53% of the 25,938 um2 core)
================== =========== =========== ============================================== =============

No setup or hold check fails at either corner, so the ECO stage ran and changed nothing. Wire length is
386 mm, 606,308 vias, nothing above M6. The GDS merge read the routed DEF with the platform's layer map and
the cells' layouts, and left the SRAMs as black boxes (they have no layout).

The timing views for the top were written from the routed database, one corner a session, from the SDC
without drivers: setup WNS +31.9 ps (SS), +91.2 ps (TT), +105.7 ps (FF), hold WNS +9.0 ps at FF.
