Top clock tree, routing and first whole sign-off
================================================

The top was taken from its placed database through the designed clock tree,
global and detailed routing on M2 to M7, an ECO stage on the routed database,
fill, streaming with the finished tile, and timing views written one corner a
session. The chain from placement to GDS takes about two and a half minutes on
four threads. The figures below are from the build of commit 14c5078, before the
top's own scan chains were stitched.

Clock tree
----------

The tree builder would put the 14 memories on a macro tree of their own. Their
22 clock pins are taken off the clock net before the tree is built, and each
memory then gets its own driver on the register tree, at a net whose arrival is
about 60 ps ahead of the mean arrival at the registers that read and write it.
Memories whose registers sit behind clock gates find no ungated net early
enough, so a short line of buffers goes ahead of their driver (19 buffers in
all). Excerpt of the stage's table at SS::

  memory                             registers    mean  target   clock
  u_recombiner.u_sum\[0\].u_macro          150   440.5   380.5   379.8
  u_b_slice_0.u_macro                      274   426.9   366.9   361.3
  u_a_raw.u_macro                          530   426.3   366.3   369.2

Each tile clock pin has a feed buffer of its own just north of the tile, for row
0 in the strip above the array and for row 1 in the 8 um channel between the
rows, so no tree wire runs down a column channel. The tile pins are reached at
216 to 246 ps at SS, and the tile's own 181 ps of insertion brings its flops
level with the top's registers (417 to 448 ps, mean 431 ps).

Repair after the tree added 1,299 hold buffers at FF against a 10 ps margin.
Setup after the tree was -49.4 ps on estimated wires, and +5.1 ps after repair
at global route.

Routing
-------

Global routing left 2 tracks over on one gcell edge, at a row 0 feed. The B seam
nets cross the channel between the tile rows on M5, where the grid's M5 straps
would stand within wide-metal spacing of some tracks, so the strap pieces over
those tracks are taken out inside the channel. Detailed routing ended with no
violation and no antenna fault. The ECO stage repaired timing on the extracted
wires (385 new cells, 818 nets routed again).

========================  ===========  ===========  ===========
figure                    global       detailed     ECO, final
                          route        route
========================  ===========  ===========  ===========
setup at SS (flow)        +5.1 ps      +16.8 ps     +16.8 ps
hold at FF (flow)         +14.9 ps     +14.7 ps     +15.1 ps
router violations                      0            0
design area               52,894 um2   52,894 um2   52,923 um2
========================  ===========  ===========  ===========

Design area is that of the flow's report, with the memories and tiles. All
1,242 seam nets cross their channel as one straight wire.

First whole sign-off of the top
-------------------------------

The whole ``signoff run`` on this layout took 29 minutes on eight cores and
ended SIGNOFF FAIL. Most failures were rows of the open-items list whose checks
now pass. The real misses were::

  fail constant_output: 5 constant outputs ... ring_scan_out[2], scan_out[10], scan_out[11], ...
  fail unlisted/func: 8 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to ...
  fail registers: 14139 of 14139 registers' next states differ from the synthesised netlist
  fail drop/VDD: 6.7894 % (at most 2), 47.5 mV at u_recombiner.u_sum[7].u_macro (136.624, 14.496)
  fail drop/VSS: 20.778 % (at most 2), 145 mV at u_recombiner.u_sum[5].u_macro (109.904, 14.496)
  fail rule/M7.W.2: 83 of 'Max. horizontal width of M7 : 640nm' at (68.51, 230.50) ...
  fail rule/V6.S.1-2-3: 604 of 'Min. spacing between V6 : 45nm' at (69.00, 230.58) ...

The top's own scan chains were not stitched, so their ports were constant or
unread. The configuration had no crossing entries for the top's synchronizers
and reset inputs, and no entry for the scan that the flow inserts, so equivalence
compared the scan flops with ``scan_en`` free. The drop and the two deck rules
come from the power grid: the stacked vias from M6 to M9 leave wide M7 pads and
V6 cuts too close together.

Timing passed in both modes at all three corners, with figures at the
limits' corners:

=============  ==========  ==========  ==========
mode, corner   SS          TT          FF
=============  ==========  ==========  ==========
func setup     +18.3 ps    +146.5 ps   +209.2 ps
func hold      +39.5 ps    +22.7 ps    +14.7 ps
shift setup    +637.2 ps   +724.3 ps   +770.0 ps
shift hold     +39.5 ps    +22.7 ps    +14.7 ps
=============  ==========  ==========  ==========

The clocks check gave 372 ps of mean insertion at SS, 40.1 ps of skew, 17.8 ps
of port skew (limit 44.5 ps) and 31.6 ps of clock slew at TT. Power on the
workload was 117.3 mW at TT, 100.5 mW of it in the memories' estimated figures.
Coverage was 100% of lines and branches and the mutant score 93% (28 of 30).

Scan chains and straight seams
------------------------------

The top's own registers were then stitched into four ``clk`` chains of 3,516 and
3,517 flops and one ``ring_clk`` chain of 72, by location after global placement,
and ``crossing`` and ``inserted`` entries were added to the sign-off configuration.
The pin script had followed the tie net behind the unused scan outputs into a tile
input and put those outputs beside tile row 1; it now takes only tile outputs, and
the outputs of the top's chains stand beside the north strip.

With the chains in, one B seam net in the channel between the tile rows came out
bent: a ``ring_clk`` tree net that runs along the channel on M6 changed rows on M5
on the track next to it, and the router took the seam net down to M3 around the
via. The route stage now draws every net between facing tile pins as one straight
wire on its pins' track and holds it as a special wire while the router works, and
turns it back into an ordinary routed wire afterwards; the ECO stage does the same
around its routing.

==========================  ============  ==============================
figure (flow)               commit        scan chains and held seams
                            14c5078
==========================  ============  ==============================
setup at SS                 +16.8 ps      +18.6 ps
hold at FF                  +15.1 ps      +11.8 ps
hold buffers after tree     1,299         2,318
ECO new cells               385           753
router violations           0             0
seam nets straight          1,242         1,242 (1,241 before holding)
design area                 52,923 um2    53,241 um2
==========================  ============  ==============================

The scan shift simulation passes on all 15 chains of the top (37,051 flops, with
the tiles' chains) and the floorplan and scan checks pass on the placed top.

Power grid
----------

The first whole run gave 6.79% drop on VDD and 20.8% on VSS, both at the sum
memories at the south end of the west leg. pdngen's report of failed vias listed
183 stacks from M6 to M9 as obstructed: the M8 pitch (20 um) did not follow the
M6 pitch (8.64 um), and wherever an M8 strap of either net came within about
1 um of an M6 strap, every stack along that M6 strap was dropped. Below 31.8 um
no M6 strap of VSS in the west leg had a stack, so the sum memories' ground
current climbed the narrow M5 straps. With every stack restored the drop was
still 6.45% and 6.90%, since each sum memory draws about 11 mA (7.7 mW at TT) and
one of them lies wholly under an M7 band, where no stack may stand.

The grid was rebuilt step by step, each step judged by the same static analysis
on the finished layout:

==========================================  ======  ======
step                                        VDD     VSS
==========================================  ======  ======
M8 straps midway between M6 straps          6.45%   6.90%
four M9 straps a band period                4.37%   4.41%
M6 straps 0.544 um wide                     3.44%   3.49%
memories' own M5 straps joined to M6        1.91%   2.46%
a second M6 pair in every other gap         1.16%   1.39%
six M9 straps a period, at the band edges   0.95%   1.04%
==========================================  ======  ======

Sign-off's ``ir`` check on that layout gave 0.97% (VDD) and 1.11% (VSS), with the
tiles' own power of 6.77 mW each now counted. The same layout still broke the
deck: the stacks used bar cuts of V6 34 nm apart across the full width of the
1.6 um M9 straps, which also left M7 pads 1.58 um wide (M7.W.2 allows 640 nm).
The stacks now use cuts 0.34 um apart in at most two columns, which removed every
such pad and close pair from the grid, and the flow's own analysis then gave
1.23% and 1.41%. The stacks stand over about 150 of the 329 free M7 tracks in
each band period; the bands themselves hold none.
