Floorplan study of release 1.1
==============================

Release 1.0's top is 348.192 x 244.620 um. Its height is set by the west leg's
stack (sum memories, recombiner gap, A slice band, raw and B slice band and the
load unit's strip), while the tile array needs 184.0 um. Release 1.1 takes one band
out of that stack. The two arrangements of the plan's section "Release 1.1: area
recovery of the top's outline" were laid out from the same netlists (the tile of
1.0 and the top's synthesis of 1.0), each with its own macro placement, pin
placement and keep-outs in ``flow/top_floorplan.tcl`` and ``flow/top_pins.tcl``
(``TOP_ARRANGEMENT`` = ``A`` or ``B``), and with the grid, the M7 bands, the spare
grid, the B stage regions and the floorplan checks following the outline by query:

- **A**: the raw and B slice band rises to the north edge; the load unit leaves the
  leg's north strip for the strip above tile column 0 and the feeder gap, with the
  operand pins above it and the clock and reset pins at the feeder gap's west end.
  The sum memories and the A slice band stay as in 1.0. Die 348.192 x 213.300 um.
- **B**: the A slices move onto the south edge and the raw and B slice band 39 um
  south; the sum memories stand west of the A slices in two rows of two lanes, with
  the recombiner's gap between the rows, and the rounder keeps the west edge beside
  the result pins. The load unit keeps its strip under the north edge, and the
  strip above the array is 22 um. Die 348.192 x 206.550 um.

Runs
----

Each arrangement was run from the floorplan through the clock tree, global and
detailed routing with the clock tree, routing and ECO stages of 1.0 (runs
``study-A`` and ``study-B``, working build, floorplan scripts of commit
``50dfbe8``, 4 threads a stage). Setup is read at SS with the tree built and wires
estimated; overflow, wire length and slack at global route come from the global
router. Cell counts are those of the tree stage by ``flow/cell_count.py``'s
classes. Release 1.0's figures come from its release build (commit ``43f7ff0``).

======================================  ================  ================  ================
figure                                  1.0               A                 B
======================================  ================  ================  ================
die (um)                                348.192 x         348.192 x         348.192 x
                                        244.620           213.300           206.550
die area (um2)                          85,174.7          74,269.4          71,919.1
change against 1.0                      --                -12.8%            -15.6%
setup WNS / TNS after the tree (ps)     -43.8 / -154.9    -40.0 / -185.8    -71.7 / -247.8
global route overflow                   2 tracks on       468 tracks on     2 tracks on
                                        1 edge            448 edges         1 edge
setup WNS / TNS at global route (ps)    -5.1 / -5.1       -105.6 / -549.8   -47.5 / -152.4
wire length at global route (mm)        425.6             485.2             470.4
timing and slew repair cells (tree)     11,964            14,218            14,100
hold buffers (tree)                     1,006             1,368             1,017
detailed routing                        clean             failed, 48        clean, -28.8 ps
                                                          shorts left at    setup after the
                                                          the north edge    ECO
======================================  ================  ================  ================

.. image:: ../doc/images/study_a_placed.png
   :width: 400

Arrangement A at placement. The load unit fills the strip above tile column 0 and
the feeder gap, and its writes to the raw memories and the splitter's reads run
west under the north edge over the B slice and raw macros, where M1 to M4 are
closed. The global router's congestion report puts every overflowing edge in the
top gcell row between x = 135 and 141 um, the strip's west mouth over
``u_b_slice_1``; the worst path at global route (-105.6 ps, B lane's alignment
into its fill registers) runs 42 fF wires detoured round that mouth. Detailed
routing left 48 shorts there, and extraction refused the layout.

.. image:: ../doc/images/study_b_placed.png
   :width: 400

Arrangement B at placement. The sum memories and the rounder share the southwest
corner; the drain from the tiles' west edges crosses both A slices on M5 to M7, and
global routing found no overflow. Its only misses at global route and after the ECO
were the scan input budgets into tiles (0, 0) and (1, 0): with the clock tree of
1.0 the top's flops arrived 13 ps later on average than in 1.0, and the port
budgets count from that mean.

Choice
------

Arrangement B is finished. It is the smaller outline (71,919.1 um2, 15.6% under
1.0 and under the target of 76,650 um2), it routes without overflow, and its misses
were of the clock tree, not of the floorplan. Arrangement A misses the target by
less but fails detailed routing at the north edge, and its fix would move the load
unit's writes off the only horizontal layer left over the macros. A stays in the
floorplan script as an option.

Clock tree of the chosen arrangement
------------------------------------

With 1.0's tree stage on arrangement B, the flat check read a skew of 105.4 ps
(limit of 1.0 100 ps, target of 1.1 90 ps): the A feeder's gated branch at the
south edge landed 45 ps after the flop mean, and the memory leads spread from 41 to
61 ps. Three changes were tried, each judged by the flat check on the finished
layout (working build, 4 threads a stage):

=======================================================  ========  ===========  ===============
change to the tree stage                                 skew      latest flop  memory leads
                                                         (ps)      after mean   (ps)
=======================================================  ========  ===========  ===============
none (1.0's stage)                                       105.4     +45.0        40.8 to 60.5
clock gates with late flops fed from higher up the tree  128.2     +50.8        57.0 to 77.4
tree buffers above late branches upsized, five rounds    119.5     +52.8        53.8 to 66.7
trunk buffer at mid-height, tile feeds aligned, memory   77.3      +14.0        56.0 to 63.3
clocks tuned at the tree and resized at the ECO
=======================================================  ========  ===========  ===============

The first two moved whole branches by a buffer's delay or more and pulled the
early end of the tree down with them; the hold buffers rose to 2,440 in the first.
The third is what the flow keeps (``flow/top_cts.tcl``, ``flow/top_eco.tcl``,
``flow/top_clocks.tcl``):

- A BUFx24 in the feeder gap at the die's mid-height takes every load of the clock
  port, so the tree grows from the middle of its sinks, not from the north edge.
- Each tile's clock feed gets a delay buffer so that the tile flops land at the
  top's flop mean (column 0 8 ps later, for the scan input budgets): the tree
  builder had clocked the tile pins so that the tile flops landed 10 to 43 ps
  before the top's flops, by the tree stage's estimate.
- Each memory clock is aimed at 61 ps before the flop mean, counted over the top's
  flops and the tile flops (each tile's at its pin plus the midpoint of its view's
  clock tree paths), and its driver and a last line buffer are sized to land within
  2 ps of that. On the routed wires the ECO resizes any driver whose lead lies more
  than 2 ps from 60 ps; the A slices on the south edge came out at 51.6 and 52.5 ps
  before it and at 55.9 and 56.8 ps after it.

One fault was found on the way and fixed: when the tree stage restitched the top's
chains, it moved the first buffer between the old last flop and the scan output to
the new last flop. In arrangement B repair had hung functional loads on two such
buffers, and sign-off's equivalence check found five registers whose next state
differed from the synthesized netlist (the workload then failed on the final
netlist). The scan outputs now get buffers of their own, and the old buffers stay
with their flop. Sign-off's equivalence, structure, slack, clocks, power and drop
checks then passed on the finished layout of the working build.

Cells by class
--------------

The top's timing and slew repair cells and hold buffers were expected to shrink
where 1.0's floorplan caused them. They did not: finished, the top holds 17,088
repair cells (13,769 in 1.0) and 2,945 hold buffers (2,300). The same logic stands
in a core 16% smaller, at 74% of the free area after the tree against 63%, and
global routing's wire length rose from 425.6 to 468.5 mm. By position, the repair
cells gathered between x = 100 and 150 um, in the two slice channels and the west
part of the feeder gap, which the drain, the A feeder and the B lane's outputs now
share (7,122 against 5,490 in 1.0), west of x = 50 um, where the rounder, the recombiner
and the sum memories now share the southwest corner (4,865 against 3,650), and in
the feeder gap and the strip above the array (1,070 against 476 between x = 150
and 200 um). The hold buffers into the memories rose from 33 to 80 at the tree stage, as the sum memories and A slices
were clocked nearer their 60 ps lead. The cell figures of the release build are in
the run record "Release run".
