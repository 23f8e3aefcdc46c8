Integration notes
=================

The engine ``gemm`` is a hard macro of 348.192 x 206.550 um in ASAP7. Its eight
``gemm_tile`` blocks stand in a 2 x 4 array at the southeast corner, its 14 SRAM
macros stand in the west leg, and the top's own logic fills an L along the west
and north edges. The datapath runs on ``clk`` at 1.125 GHz and the register ring on
``ring_clk`` at 100 MHz. These notes describe release 1.2 of the engine and give
what the chip needs to place, route, supply, clock, reset and test the macro from
its hand-off views.

Release 1.2 is a metal-only change of release 1.1, and every figure of these notes
outside the section Changes from release 1.1 is the same in both. The figures come
from the release run of release 1.1 (commit ``da9143e``, run record "Release
run"), and those of the section Changes from release 1.1 from the release run of
release 1.2 (commit ``9b9f3ec``, built with the layout scripts of ``f825f94``), both built from a fresh clone into an empty
build folder. Figures marked "views" were read from the hand-off views of those
builds. The others were measured by the whole sign-off runs on the same layouts
and by the project's own checks in the same runs.

The 1.2 GHz grade (release 1.3) is a second layout of release 1.2 for the same
slot, with ``clk`` at 833 ps. The section Changes from release 1.2 to the 1.2 GHz
grade gives what differs for the chip. Its figures come from the grade's release
build, a fresh clone of commit ``c73188f`` (run record "Release run", section
Release 1.3).

Release 1.4 against release 1.2
-------------------------------

Release 1.4 carries release 1.2's function with REVISION 0x0104 and is laid out
anew in release 1.2's slot to draw less power, at 889 ps and under release 1.2's
constraints. Both levels are signed off in a build from a fresh clone of commit
``4902261``, but release 1.4 is not released (release notes, section Version 1.4),
so these notes give what would change for the chip.

These stay release 1.2's: the outline, every signal pin by name, direction, layer
and track and so the pin order, the eleven M7 bands, both supply nets' shapes, the
tile's outline and pins, every port budget and minimum delay in both modes, the
scan ports' 445 ps in ``func``, the resets, the modes and ``ring_clk``. The drop-in
check passed in that build against release 1.2's abstract and DEF.

These change:

===========================================  ===============  ===============
item                                         release 1.2      release 1.4
===========================================  ===============  ===============
REVISION, node 0, address 0x4                0x0102           0x0104
power of a tile at TT (estimate)             6.762 mW         6.619 mW
power of the top's own logic at TT           17.465 mW        11.018 mW
power of the engine at TT (estimate)         172.075 mW       164.478 mW
leakage at SS and 100 C, tile / own cells    93.3 / 414.6 uW  87.4 / 342.9 uW
skew of ``clk`` across the hierarchy         77.3 ps          79.6 ps
insertion at the tile flops, SS              437.0 ps         515.9 ps
===========================================  ===============  ===============

The skew and the insertion are those of the project's flat timing check, which
passes on release 1.4's skew split (90 ps, the latest flop 17.2 ps after the mean
against at most 25 ps, the memory clocks 57.9 to 62.3 ps before it). The figures
are those of the fresh-clone build of commit ``4902261`` (run record "Release run",
section Release 1.4, trial run). The top's registers with an enable sit behind clock gates, whose test
enables take ``scan_en``, so every chain shifts in ``shift`` as in release 1.2
(``gemm_scan_chains.txt`` of the views gives their lengths).
A chip must time release 1.4 with its own views (``make handoff-1.4``), and its
cells are named ``gemm`` and ``gemm_tile`` like release 1.2's.

Changes from release 1.2 to the 1.2 GHz grade
---------------------------------------------

The grade carries release 1.2's function and registers and is laid out anew to run
``clk`` at 833 ps (1.2 GHz). It is built for release 1.2's slot, so the chip's
routes to every engine land on it unchanged. These are release 1.2's:

- the outline, 348.192 x 206.550 um with its origin at the southwest corner,
- every signal pin by name, direction, layer and track, and so the pin order
  (``gemm_pin_order.csv``), since the layout places each pin of the grade from
  release 1.2's pin order,
- the eleven M7 bands,
- the shapes of both supply nets, the 1.6 um M9 straps and the narrow shapes,
- the tile's outline (43.848 x 85.320 um), its pins and their pairing,
- the port budgets of both streams and the ring in ns, the minimum delays, the
  drivers and loads at the ports, the resets, the modes and ``ring_clk``,
- the supply plan and the shares of the drop limit.

The project's drop-in check compares the grade's top abstract with release 1.2's
in all of the above that the abstract holds: its size, every pin with its
rectangles, the shapes of both supply nets, the pin order files row by row and the
M7 bands. ``make signoff`` ran it in the grade's release build, and it passed. It
was seen failing on release 1.2's abstract with ``res_tdata[100]`` moved by one M4
track.

These change:

===========================================  ===============  =========================
item                                         release 1.2      1.2 GHz grade
===========================================  ===============  =========================
``clk`` period in ``func``                   889 ps           833 ps
REVISION, node 0, address 0x4                0x0102           0x0103
``scan_in``, ``scan_out`` in ``func``, max   445 ps           355 ps
operand stream, time left inside the macro   417 ps           361 ps
result stream, time left inside the macro    507 ps           451 ps
bound of the crossings and the reset wires   889 ps           833 ps
SLVT share of placed cells, tile / top       0.0% / 3.0%      5.5% / 3.9%
leakage at SS, tile / top (uW)               93.31 / 414.64   165.35 / 478.55
skew of ``clk`` across the hierarchy         77.3 ps          83.0 ps
latest ``clk`` arrival at a tile flop, SS    437.0 ps         413.2 ps
memory clock leads before the flop mean, SS  56.0 to 63.3 ps  55.5 to 62.4 ps
===========================================  ===============  =========================

The leakage is summed at 0.63 V and 100 C from the kit's Liberty files over the
placed cells, and the top's figure covers its own cells without the tiles and
memories. The skew, the arrival and the leads are those of the project's flat
timing check, against the same limits as for release 1.2 (90 ps, 595 ps, and 55 to
65 ps).

The scan inputs and outputs carry no data in ``func`` (section Port budgets), and
in the grade they take 355 ps there, the budget of the west edge where the scan
inputs enter. A chip that drives the scan inputs or reads the scan outputs in
functional operation must meet 355 ps at them. In ``shift`` they keep 4 ns.

The top's GDS, netlist, extraction, Liberty views and resolved constraints are
built from the grade's layout, and the tile's views from the grade's tile, so
their arcs, insertion and parasitics are the grade's own. A chip that times the
grade must read its views, because release 1.2's views at a shorter period do not
describe it. On the bench's sustained workload at TT the grade draws 181.8 mW:
7.252 mW a tile, 18.8 mW in the top's own logic and 105.0 mW in the memories, whose
figures rest on their typical views, so all are estimates. The grade is held to
7.57 mW a tile, 19.6 mW for the top's own logic and 187.4 mW for the engine
(Boonville-GEMM specification, section The 1.2 GHz grade), against release 1.2's
172.1 mW at 889 ps.

``make handoff`` also gathers the grade's views into ``build/handoff_1.3``
(``make handoff-1.3``): the same 22 files, under the same names, as release 1.2's
in ``build/handoff`` (section Hand-off views).

The grade's GDS holds cells named ``gemm`` and ``gemm_tile``, as release 1.2's
does, and its LEF, Liberty views and netlists name the macro and the tile the same
way. One chip library therefore holds one of the two releases, and a chip that
uses both must rename the cells of one of them in every view.

Changes from release 1.1
------------------------

Release 1.2 adds the read-only register REVISION (0x0102) at address 0x4 of node
0, which the interface document describes. Software that reads 0 there runs on
release 1.0 or 1.1. Nothing else changed for the chip:

- The outline, every pin (edge, layer, shape and order), the obstructions, the
  M7 bands and the supply pins of ``gemm.lef`` are those of release 1.1; the
  project's comparison of the two abstracts passes (run record "Metal-only
  change of release 1.2").
- Only the masks M1, V1, M2, V2, M3, V3 and M4 changed, in four DRC windows next
  to the west edge of tile (0, 0), around x = 139 to 159 um and y = 89 to 108 um.
  M5 to M9 and V4 to V8, and every cell, are release 1.1's.
- The clock arrivals, the memory clock leads, the skew, the port budgets, the
  worst setup and hold paths, the drop and the power are those of release 1.1
  to 0.1 ps, 0.01% and 0.1 mW. The register ring's response into tile (0, 0)
  passes one more gate (an AO21 or an OA21), well inside its 10 ns.
- The top's GDS, netlist, extraction, Liberty views and resolved constraints
  are built from the changed layout; the tile's views are release 1.1's.


Changes from release 1.0 to 1.1
-------------------------------

Release 1.1 changes only the top's floorplan and its clock tree (the
specification's sections Floorplan and Clock tree of the top). In the west leg the
A slice memories now stand on the south edge, the sum memories and the recombiner
west of them, the raw and B slice memories above them, and the load unit's strip
under the north edge. The outline keeps its width and its origin at the southwest
corner, and the tile array keeps its place from the south and east edges, so the
north edge comes 38.070 um lower.

==========================================  ======================  ========================
item                                        release 1.0             release 1.1
==========================================  ======================  ========================
outline (um)                                348.192 x 244.620       348.192 x 206.550
operand pins, north edge (um)               x = 24.972 to 49.740    x = 27.468 to 52.236
``clk``, ``rst_n``, north edge (um)         x = 140.940, 140.844    x = 140.844, 140.940
result pins, west edge (um)                 y = 56.364 to 81.132    y = 49.068 to 73.836
ring pins, west edge (um)                   y = 12.684 to 17.964    y = 12.780 to 17.964
scan inputs, ``scan_en``, west edge (um)    y = 116.076 to 125.964  y = 77.964 to 87.852 and
                                                                    175.980 to 182.124
scan outputs, east edge (um)                y = 16.140 to 186.444   unchanged
M9 supply straps (um)                       y = 0.531 to 244.089    y = 0.531 to 206.019
M7 bands                                    eleven of 10.560 um     unchanged, full height
mean ``clk`` insertion, SS (ps)             340.0                   393.6
``clk`` clock tree path arcs, SS (ps)       245.2 to 374.4          321.1 to 443.4
mean ``ring_clk`` insertion, SS (ps)        431.7                   428.4
``ring_clk`` clock tree path arcs, SS (ps)  399.9 to 458.6          382.3 to 447.9
skew across the hierarchy (ps)              99.8                    77.3
static drop of the top, VDD / VSS           1.24% / 1.41%           1.10% / 1.42%
==========================================  ======================  ========================

Every pin keeps its edge, layer and shape. The operand pins moved 2.496 um (52
tracks) east and the result pins 7.296 um (152 tracks) south, each group in its old
order. ``clk`` and ``rst_n`` traded tracks, so ``clk`` stands 0.096 um west of its
old place. ``ring_clk`` stayed at y = 16.140 um, and 18 other ring pins moved by
0.096 to 0.768 um, all within y = 12.684 to 17.964 um. The scan inputs now stand in
four groups, given in the section Outline and pins, and ``scan_en`` moved from
118.476 to 176.076 um. The scan outputs did not move. ``gemm_pin_order.csv`` gives
every new position.

The supply pins are the same 32 VDD and 31 VSS M9 straps at the same x positions
and widths, now ending 0.531 um under the new north edge. The narrow M9 shapes
stand where they stood in 1.0. The eleven M7 bands keep their x positions and
widths and reach the new north edge, so a chip bus laid in a band over release 1.0
lands on free tracks over release 1.1. The top's M7 obstructions in the LEF are
the same twelve rectangles, cut to the new height.

The top's ``clk`` tree now grows from a trunk buffer at the die's mid-height, each
tile's clock feed is delayed to land its flops at the mean arrival of the top's
flops (those of tile column 0 8 ps later), and every memory clock arrives 55 to 65
ps before that mean. The mean insertion of ``clk`` at SS rose by 53.6 ps, so the
chip's tree must reach the ``clk`` pin that much earlier than for release 1.0, and
every ``clk`` arc of the Liberty views changed (section Clocks). The mean insertion
of ``ring_clk`` fell by 3.3 ps.

The RTL, the function, the names and directions of the ports, the constraints and
port budgets, the resets, the modes, the scan chains with their lengths and
polarities, the supply plan and the shares of the drop limit are those of release
1.0. The hand-off SDC files give the same clocks, port delays and exceptions, and
differ only in the register that each port delay names with ``-reference_pin``. The
tile's hand-off views (abstract, netlist, extraction, timing views and pin order)
are the same files, byte for byte, as those of release 1.0.

Hand-off views
--------------

``make handoff`` gathers the views from the finished layouts of both levels into
``build/handoff``.

==============================  ==================================================================
file                            contents and use
==============================  ==================================================================
``gemm.gds``                    the layout of the macro, with the kit's cells of all three
                                flavours and the finished tile merged in, for the chip's GDS
                                merge. The 14 memory cells are empty.
``gemm.lef``                    the abstract for the chip's floorplan and router: outline,
                                signal and supply pins, obstructions
``gemm_slow.lib``               timing at SS, 0.63 V, 100 C
``gemm_typical.lib``            timing at TT, 0.70 V, 25 C
``gemm_fast.lib``               timing at FF, 0.77 V, 0 C
``gemm.v``                      the gate netlist of the top, with fill and tap cells. The tiles
                                and memories are instances of their cells.
``gemm_slow.spef``              the extracted parasitics of the top's nets for SS, and likewise
                                ``gemm_typical.spef`` for TT and ``gemm_fast.spef`` for FF
``gemm_func.sdc``               the constraints of the functional mode
``gemm_shift.sdc``              the constraints of the scan shift mode
``gemm_scan_chains.txt``        every scan chain with its input, output, length and polarity
``gemm_tile.lef``               the tile's abstract
``gemm_tile.v``                 the gate netlist of the tile, for gate-level simulation and flat
                                timing of the whole engine
``gemm_tile_slow.spef``         the tile's extracted parasitics for SS, and likewise for TT and FF
``gemm_tile_slow.lib``          the tile's timing at SS, and likewise ``gemm_tile_typical.lib``
                                at TT and ``gemm_tile_fast.lib`` at FF
``gemm_pin_order.csv``          the macro's pins in order along each edge
``gemm_tile_pin_order.csv``     the tile's pins in order along each edge
==============================  ==================================================================

Each Liberty view is written by a run of its own, with only that corner's
libraries loaded, because with several corners loaded every view would take the
slow clock-to-output. The views are written from the extracted layout under the
functional constraints, without their driving cells, so the chip's own drivers and
loads apply at the ports.

The kit has one set of extraction rules, which sign-off applies at every corner, so
the three SPEF files of a level hold the same extraction.

A pin order file has one row a pin with the columns ``side`` (the edge),
``position`` (the rank along the edge, south to north on the west and east edges,
west to east on the north and south edges), ``pin``, ``layer``, ``track`` and
``x_um`` and ``y_um`` (the pin's centre). Every pin stands on a routing track of its
layer, and ``track`` counts the tracks of that layer across the edge from the first
one of the level's grid, which lies at 0.012 um on M4 and M5, 0.048 um apart. The
script that writes the file stops on a pin off its tracks.

The project's constraints count the port delays from the mean clock arrival at
the port registers, which a procedure of the sign-off installation finds on the
built tree. The hand-off SDC files are those constraints as read on the finished
layout, written out again with plain values: each port delay names, with
``-reference_pin``, the clock pin of the register whose arrival is nearest the
mean, so any timer that reads the netlist and its parasitics can read them.

Outline and pins
----------------

The outline is a rectangle of 348.192 x 206.550 um with its origin at the
southwest corner (views). The 587 signal pins are rectangles of 0.084 x 0.024 um on
M4 on the west and east edges and 0.024 x 0.084 um on M5 on the north edge, each
touching the edge. The south edge has no pin. Positions below are pin centres,
measured from the south edge along the west and east edges and from the west edge
along the north edge (views). The pins of each stream stand 0.096 um (two tracks)
apart, and the order of every pin is in ``gemm_pin_order.csv``.

========================  ========================================================  =====  =====  ==================
interface                 pins                                                      edge   layer  position (um)
========================  ========================================================  =====  =====  ==================
operand stream            ``op_tdata[127:0]``, bit 0 westmost                       north  M5     27.468 to 39.660
operand stream            ``op_tvalid``, ``op_tlast``, ``op_tready``                north  M5     39.756 to 39.948
operand stream            ``op_tdata[255:128]``                                     north  M5     40.044 to 52.236
result stream             ``res_tready``, ``res_tvalid``, ``res_tlast``             west   M4     49.068 to 49.260
result stream             ``res_tdata[255:0]``, bit 0 southmost                     west   M4     49.356 to 73.836
ring                      ``ring_out_data[15:0]``                                   west   M4     12.780 to 15.660
ring                      ``ring_in_data[15:0]``, ``ring_in_valid``,                west   M4     16.236 to 17.964
                          ``ring_out_valid``
scan inputs, lower group  ``ring_scan_in[1]``, ``scan_in[11:5]``,                   west   M4     77.964 to 78.732
                          ``ring_scan_in[2]``
scan inputs, lower group  ``scan_in[4:2]``, ``ring_scan_in[0]``                     west   M4     87.564 to 87.852
scan inputs, upper group  ``scan_in[1]``, ``scan_en``                               west   M4     175.980, 176.076
scan inputs, upper group  ``scan_in[0]``                                            west   M4     182.124
scan outputs, tile row 1  ``scan_out[7:4]``, ``ring_scan_out[1]``                   east   M4     16.140 to 88.668
scan outputs, tile row 0  ``scan_out[3:0]``, ``ring_scan_out[0]``                   east   M4     109.644 to 182.172
scan outputs, the top     ``scan_out[11:8]``, ``ring_scan_out[2]``                  east   M4     186.060 to 186.444
clocks and resets         ``clk``, ``rst_n``                                        north  M5     140.844, 140.940
clocks and resets         ``ring_clk``, ``ring_rst_n``                              west   M4     16.140, 16.524
========================  ========================================================  =====  =====  ==================

The scan inputs of the chains through tile row 0 whose tile pins lie nearer the load
unit's strip (``scan_in[0]`` and ``scan_in[1]``) enter with ``scan_en`` in that
strip's part of the west edge, above the raw memories. The other scan inputs enter
just below the raw memories. Each scan output of a tile row leaves the east edge on
the track of the tile pin that drives it, so its outputs are spread over the height
of that row.

Routing layers and blockages
----------------------------

Inside its outline the macro uses every metal layer from M1 to M9.

=========  =====================================================================
layers     use inside the macro
=========  =====================================================================
M1, M2     cell pins and supply rails, signal wires on M2
M3 to M6   signal wires, supply straps on M5 and M6, the tiles (M1 to M6 only)
M7         signal wires and supply via stacks, all outside the bands
M8         supply straps, 1.6 um wide, running east to west
M9         supply straps, 1.6 um wide, running north to south, which are the
           supply pins
=========  =====================================================================

The sign-off run found no signal net above M7 and no supply net above M9 (run
record "Release run").

One third of the M7 tracks over the macro are kept free for the chip's buses. The
floorplan places eleven M7 routing blockages, each 10.560 um wide and the full
height of the macro, one in the middle of every 31.616 um period. M7 is vertical,
with tracks at x = 0.016 + 0.064 n um, so each band holds 165 tracks, and the bands
hold 1,815 of the 5,441 M7 tracks (33.4%). In the routed layout of the same build
no M7 wire or via of the macro lies in a band: the nearest signal wire stands
0.080 um outside one and the nearest supply stack 0.300 um. M8 supply straps cross
over the bands, and no M9 strap stands above them.

====  ==============  ==============  ============
band  x from (um)     x to (um)       M7 tracks n
====  ==============  ==============  ============
0     10.480          21.040          164 to 328
1     42.096          52.656          658 to 822
2     73.712          84.272          1152 to 1316
3     105.328         115.888         1646 to 1810
4     136.944         147.504         2140 to 2304
5     168.560         179.120         2634 to 2798
6     200.176         210.736         3128 to 3292
7     231.792         242.352         3622 to 3786
8     263.408         273.968         4116 to 4280
9     295.024         305.584         4610 to 4774
10    326.640         337.200         5104 to 5268
====  ==============  ==============  ============

The abstract ``gemm.lef`` obstructs the whole outline on every layer that the
macro uses but M7, where its obstruction is the twelve full-height rectangles
between the bands (x from 0 to 10.480, from 21.040 to 42.096, and so on, up to
337.200 to 348.192 um), so a chip router that reads it routes in the bands (views).

Supply
------

The supply pins are the M9 straps of the macro's grid. Every strap is 1.6 um wide
and runs north to south from y = 0.531 to 206.019 um. Six straps stand in each space
between two bands and three east of the last band, alternating VDD and VSS 3.771 um
apart, and the pattern repeats every 31.616 um (views):

====  ======  ===================================================================
net   straps  centres (um)
====  ======  ===================================================================
VDD   32      22.140, 29.682 and 37.225, plus multiples of 31.616 within the die
              (the last two at 338.300 and 345.842)
VSS   31      25.911, 33.454 and 40.996, plus multiples of 31.616 within the die
              (the last at 342.071)
====  ======  ===================================================================

No strap stands west of the first band. The LEF also lists 14 narrow VDD shapes
(0.040 um wide at x = 245.296 um, from y = 0.531 to 189.012 um) and 12 narrow VSS
shapes (0.050 um wide at x = 343.931 um, from y = 0.531 to 181.812 um) as pin
shapes, the same as in release 1.0. The chip's grid should join the 1.6 um straps
only.

Inside, the M9 straps feed M8 straps and stacks down to the M6 straps, which reach
the cells' rails through M5, the memories through M5 straps of their own, and the
tiles through their M6 supply pins.

The engine's limit of 3% static drop on each rail is shared between its levels, with
1.0% inside a tile and 2.0% in the top, each measured with the supply pins of its
level held at the ideal supply. Since the drops of the two levels add, the engine's
worst drop is at most their sum. The drop that the chip's own grid adds before the
M9 pins is not part of these figures.

=====  ======  ==================  ==================  ==========================================  =================
level  limit   VDD                 VSS                 worst place                                 run record
=====  ======  ==================  ==================  ==========================================  =================
top    2.0%    1.10% (7.73 mV)     1.42% (9.92 mV)     sum memories ``u_recombiner.u_sum[5]`` at   "Release run"
                                                       (49.464, 54.480) um (VDD) and
                                                       ``u_recombiner.u_sum[1]`` at
                                                       (49.464, 14.496) um (VSS)
tile   1.0%    0.32% (2.23 mV)     0.30% (2.12 mV)     clock buffers at (18.3, 41.9) um (VDD)      "Release run"
                                                       and (21.4, 57.2) um (VSS) in the tile
=====  ======  ==================  ==================  ==========================================  =================

The top's analysis holds every M9 pin shape at the ideal supply over its whole
length, the narrow shapes included (46 VDD and 43 VSS shapes), and counts each tile
at the 6.76 mW of its own run. The chip's grid must therefore join every strap of
both nets along its length (for example with straps on the Pad layer crossing them
at the chip's pitch), because a strap fed at one end only adds drop that these
figures do not contain. How much the drop would rise with the narrow shapes left
unjoined was not measured. The memories' currents are estimates, so both drop
figures are estimates too.

Clocks
------

=========  ======  =========  =========  ============================================
clock      pin     ``func``   ``shift``  notes
=========  ======  =========  =========  ============================================
clk        north   889 ps     10 ns      datapath, memories, the tiles' ``clk``
ring_clk   west    10 ns      10 ns      register ring, asynchronous to ``clk``
=========  ======  =========  =========  ============================================

Both clocks are constrained with 27 ps of setup and 8 ps of hold uncertainty and
5% OCV on cells and nets. Each clock has its own tree inside the macro. The
insertion from the clock pin to the registers, measured by sign-off as the mean
arrival at the top's registers with the pins driven by BUFx2_ASAP7_75t_R, is
(run record "Release run"):

=================================================  ========  ========  ========
figure                                             SS        TT        FF
=================================================  ========  ========  ========
``clk``, mean arrival at the top's registers       393.6 ps  301.6 ps  249.4 ps
``ring_clk``, mean arrival at the top's registers  428.4 ps  330.0 ps  273.3 ps
=================================================  ========  ========  ========

The skew among the top's registers is 26.6 ps, and at SS the port registers lie
within 12.5 ps (``clk``) and 3.0 ps (``ring_clk``) of the mean.

The ``clk`` tree of the top grows from a BUFx24 at the die's mid-height, and
delay buffers on the tiles' clock feeds land the tile flops at the mean arrival of
the top's flops, those of tile column 0 8 ps later (the specification's section
Clock tree of the top). Timed flat with the tiles' netlists, each sink taken midway
between its early and late arrival, the arrivals of ``clk`` are (run record
"Release run", project's checks):

=================  ======  ======================  ======================
sinks of ``clk``   count   SS, range (mean), ps    FF, range (mean), ps
=================  ======  ======================  ======================
the top's flops    12,240  376.0 to 403.0 (387.5)  233.8 to 253.9 (243.3)
port registers     1,827   375.4 to 396.0 (382.1)  234.0 to 250.4 (244.1)
tile flops         22,512  385.7 to 405.6 (394.7)  241.2 to 260.4 (252.4)
memory clock pins  22      328.4 to 335.6 (332.2)  204.0 to 215.7 (207.2)
=================  ======  ======================  ======================

The port registers here are the top's registers that a port reaches or that reach a
port. Because these arrivals are taken midway and on the flat netlist, they differ a
little from sign-off's means above. The mean over all 36,579 flops is 391.6 ps at SS
and 248.9 ps at FF. At SS every memory clock pin arrives 56.0 to 63.3 ps before that
mean, and no flop later than 14.0 ps after it. The skew over all 36,601 sinks of
``clk`` is 77.3 ps, against the limit of 90 ps of release 1.1, and the latest late
arrival at any tile flop is 437.0 ps, against the limit of 595 ps. The worst hold
slack into a memory input is +22.4 ps at FF.

The Liberty views carry the trees inside their arcs. Every arc counts from the edge
at the clock pin, so clock-to-output includes the insertion, and at an input the
insertion lowers setup (below zero on the operand stream) and raises hold. The
``clk`` and ``ring_clk`` pins also carry ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, the shortest and longest insertion inside the macro,
which the chip's clock tree builder can use to balance the pin. The chip's timing
must not add a clock latency of its own for the macro on top of the views. Read at
40 ps on the clock and on the data and at 5 fF of load, the binding values are
(views):

===========================================  ================  ================  ================
arc                                          SS                TT                FF
===========================================  ================  ================  ================
``clk`` clock tree path, min to max          321.1 to 443.4    246.3 to 339.4    202.5 to 285.8
``ring_clk`` clock tree path, min to max     382.3 to 447.9    299.8 to 343.7    251.8 to 285.1
operand inputs, worst setup / hold           -86.9 / 263.6     -98.6 / 214.3     -99.2 / 190.1
``res_tready``, setup / hold                 78.3 / 253.7      26.6 / 202.2      14.1 / 174.1
result outputs, clock to output              514.5 to 675.6    383.8 to 485.2    308.7 to 376.8
``op_tready``, clock to output               545.5 to 574.8    405.4 to 423.2    323.4 to 336.2
ring inputs, worst setup / hold              14.0 / 317.7      -29.8 / 253.5     -52.8 / 214.7
ring outputs, clock to output                541.1 to 786.4    405.1 to 567.8    326.1 to 442.4
===========================================  ================  ================  ================

Values are in ps. Operand inputs are ``op_tdata``, ``op_tvalid`` and ``op_tlast``,
result outputs ``res_tdata``, ``res_tvalid`` and ``res_tlast``. A clock-to-output
range runs from the earliest early arc to the latest late arc over the pins.

Because the registers stand about 390 ps (``clk``) and 430 ps (``ring_clk``)
behind the clock pins at SS, the chip's tree must reach each pin that much ahead of
the chip registers that exchange data with the engine. If a pin is balanced with
those registers instead, the input hold arcs (up to 318 ps at SS) fail.

Port budgets
------------

Port delays count from the mean clock arrival at the engine's registers. The
maximum input delay is the latest time after that edge at which an input may
change, and the maximum output delay is the time before the next edge by which the
chip needs an output. A minimum delay of 0 means that an input may change, and an
output will change, as early as that edge. Every budget below is met in the
sign-off run (run record "Release run").

=====================================  =====  ========  ==============  ==============
ports                                  mode   clock     input delay,    output delay,
                                                        max / min (ps)  max / min (ps)
=====================================  =====  ========  ==============  ==============
operand stream (``op_*``)              func   clk       445 / 0         445 / 0
result stream (``res_*``)              func   clk       355 / 0         355 / 0
``scan_in``, ``scan_out``              func   clk       445 / 0         445 / 0
``scan_in``, ``scan_out``              shift  clk       4,000 / 0       4,000 / 0
both streams                           shift  clk       4,000 / 0       4,000 / 0
``ring_in_*``, ``ring_out_*``          both   ring_clk  4,000 / 0       4,000 / 0
``ring_scan_in``, ``ring_scan_out``    both   ring_clk  4,000 / 0       4,000 / 0
=====================================  =====  ========  ==============  ==============

Of the 889 ps of ``clk``, the operand stream thus leaves 889 - 445 - 27 = 417 ps
to the engine between pin and register, and the result stream 889 - 355 - 27 =
507 ps. The constraints drive every input from BUFx2_ASAP7_75t_R and load every
output with 5 fF.

The scan inputs and outputs are timed in ``func`` as well. In that mode
``scan_en`` is 0 and a scan input reaches only the scan data pin of the first flop
of its chain, whose multiplexer does not pass it, so the path has no bearing on the
function. The chip does not promise to hold the scan pins still in functional
operation, however, and sign-off leaves no input of a clock without a budget, so
they take the budget of a signal that crosses the die, the operand stream's 445
ps. A scan input that the chip ties or holds in functional operation makes this
budget pessimistic.

The tightest budget is that of ``scan_in[2]`` in ``func``, whose path into tile
(0, 0) meets setup at SS with +4.2 ps in sign-off, where the tiles are timed by
their Liberty views, and with 0.0 ps in the flat timing of the whole engine (run
record "Release run", project's checks). The worst functional path of the flat
engine, with the scan inputs and scan data pins set aside, meets setup with +13.2 ps
(``res_tready`` into the rounder's result register, measured on the 1.1 and 1.2
layouts alike; run record "Release 1.2").

``rst_n`` and ``ring_rst_n`` have no budget. Their wires to the synchronizers are
bounded to 889 ps inside the macro and have no hold check, so they may change at
any time. ``scan_en`` is held by case analysis (0 in ``func``, 1 in ``shift``) and
is not timed.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized by
two flops inside and then resets its domain synchronously, one tile hop a cycle.
Either domain may be reset alone while the other runs. The minimum lengths, the
clocks they assume, what each reset clears and what the ports and registers show
around each reset are given in Boonville-GEMM interface, section Resets.

The bench runs ``reset_core``, ``reset_ring`` and ``reset_min`` passed in the
sign-off run, on the RTL and on the netlists (run record "Release run").

Modes and scan chains
---------------------

=====  ===========  ==================================  ====================================
mode   ``scan_en``  clocks                              use
=====  ===========  ==================================  ====================================
func   0            ``clk`` 889 ps, ``ring_clk`` 10 ns  operation, and capture of a test
shift  1            both 10 ns                          shifting the scan chains
=====  ===========  ==================================  ====================================

The scan chains are stitched in the layout flow and given with it (views,
``gemm_scan_chains.txt``). Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and
ring chain n from ``ring_scan_in[n]`` to ``ring_scan_out[n]``. A chain of a tile
row runs west to east through its four tiles.

=============================================  ============  =================  ======  =========
chain inputs                                   clock         through            flops   polarity
=============================================  ============  =================  ======  =========
``scan_in[0]``, ``scan_in[4]``                 ``clk``       tile rows 0 and 1  3,296   same
``scan_in[1]``, ``scan_in[5]``                 ``clk``       tile rows 0 and 1  2,328   same
``scan_in[2]``, ``scan_in[6]``                 ``clk``       tile rows 0 and 1  2,512   same
``scan_in[3]``, ``scan_in[7]``                 ``clk``       tile rows 0 and 1  3,120   same
``scan_in[8]``, ``[9]``, ``[11]``              ``clk``       the top            3,517   inverted
``scan_in[10]``                                ``clk``       the top            3,516   same
``ring_scan_in[0]``, ``ring_scan_in[1]``       ``ring_clk``  tile rows 0 and 1  200     same
``ring_scan_in[2]``                            ``ring_clk``  the top            72      same
=============================================  ============  =================  ======  =========

The 15 chains hold 37,051 flops. An inverted chain delivers at its output the
complement of the bit shifted in at its input. Every chain holds registers of one
clock only, shifts on the rising edge and has no lockup latch, so the ``clk``
chains shift on ``clk`` and the ``ring_clk`` chains on ``ring_clk``, both at up to
100 MHz. ``scan_en`` reaches every scan register through a buffer tree inside the
macro. At SS the slowest transition that sign-off found on any pin is 154.8 ps
(at a tile's ring input), so no transition at a scan register is slower (run
record "Release run").

In ``shift`` the worst setup slack is +685.0 ps at SS and the worst hold slack
+12.7 ps at FF (run record "Release run"). The scan shift simulation of the
finished netlists passed 64 bits through each of the 15 chains with the polarity
above (run record "Release run", project's checks). After ``shift`` the state of
every register is undefined, and both resets must be applied at their minimum
lengths before the engine is used.

Tile abstract
-------------

``gemm_tile`` is 43.848 x 85.320 um (views). Its signal pins are on M4 on the west
and east edges and on M5 on the north and south edges, and every east pin stands
on the track of its west partner and every south pin on that of its north partner.
``clk`` and ``ring_clk`` enter on the north edge at x = 22.092 and 21.564 um. The
supply pins are 16 VDD and 16 VSS straps on M6, 0.288 um wide, 5.4 um apart and
running from x = 0.540 to 43.308 um. The LEF obstructs the whole outline on M1 to
M6. The mean insertion at the tile's registers is 159 ps at SS (run record
"Release run"), and the tile's Liberty views carry it as the top's views do. In the
tile's views ``scan_en_out`` has no arc, although it follows ``scan_en_in``
through buffers.

Estimates and what was not checked
----------------------------------

The memories are black boxes with one typical timing view and no layout. The
following figures rest on them and are estimates:

- the timing of every path that touches a memory at SS and FF, where the typical
  view stands under a 10% derate, and with it the slow and fast Liberty views of
  the macro,
- the power of the memories, and with it the total of 172.1 mW at TT on the
  bench's sustained workload, of which 154.6 mW lie in the memories and tiles
  (run record "Release run"),
- the static drop of both rails.

The following were not checked, or only in part:

- The GDS holds no layout inside the memories. DRC and LVS took them as their LEF
  pins. The kit has no LVS deck, so LVS traced the metal and vias to the cells'
  pins and extracted no device, and at the top it traced the tiles to their pins
  only.
- Each DRC run judges one fifth of the die's windows, 147 of the top's 735. On the
  layout of this build the sign-off run's draw and the draws with seeds 3 to 5
  passed. Placed by the centres of their drawn shapes, the four draws overlap and
  together reached about 250 windows, so about 485 were judged by no draw (run
  record "Release run"). The draws on the layouts of release 1.0 do not apply, since
  the top of release 1.1 is a different layout. Markers in the deck's rules that
  stock blocks also break were not judged, among them M9 spacing markers at the
  gaps between the narrow VDD and VSS shapes.
- Equivalence of the netlist with the RTL was proved with ``scan_en`` = 0 only.
- The top was timed with the tiles' Liberty views. Paths inside a tile are judged
  by the tile's run and by the flat check of the seams.
- The Liberty views were not compared with timing of the netlist and SPEF. Their
  writer leaves out the constraints' exceptions that name ``-to`` or
  ``-through`` (the crossings between the clocks), so an arc across the domains
  may be tighter than the layout needs. No view is written for ``shift``.
- The time ``scan_en`` takes to settle after a change was not measured.

Spare cells
-----------

Both levels carry spare gates for metal-only ECOs, in identical groups that stand
side by side in one row. Every group holds these cells, all RVT:

=====  =======================  =====
kind   cell                     count
=====  =======================  =====
nand2  ``NAND2x1_ASAP7_75t_R``  2
nor2   ``NOR2x1_ASAP7_75t_R``   2
inv    ``INVx1_ASAP7_75t_R``    2
buf    ``BUFx2_ASAP7_75t_R``    1
ao21   ``AO21x1_ASAP7_75t_R``   1
oa21   ``OA21x2_ASAP7_75t_R``   1
tie    ``TIELOx1_ASAP7_75t_R``  1
=====  =======================  =====

The groups are placed after global placement on a regular grid over the rows where
standard cells may stand, one group in each grid cell that has room for it, at the
free place nearest the cell's centre. Memories, tiles, blockages and the channels
between tiles hold none. In the finished layouts (run record "Release run"):

=========  ====================  ======  =====  =====================  ==================
level      grid pitch            groups  gates  share of own cells     farthest register
=========  ====================  ======  =====  =====================  ==================
gemm_tile  14.256 x 14.040 um    18      162    0.95% of 17,049        13.8 um
gemm       27.540 x 27.540 um    62      558    0.85% of 65,979        26.7 um
=========  ====================  ======  =====  =====================  ==================

The distance to the farthest register is taken from its centre to the centre of
its nearest group, along x plus y. The top's grid has 13 x 8 cells, of which 62
have room for a group, so the top holds 558 spare gates and, with the tie cells,
620 spare cells. With its eight tiles the engine holds 1,854 spare gates and 2,060
spare cells.

A gate is named ``spare_<group>_<kind>_<n>`` (``spare_12_nand2_1``), the group's
tie cell ``spare_<group>_tie`` and its tie net ``spare_<group>_low``. Groups are
numbered row by row from the southwest cell of the grid. Every input of a group is
on its tie net and every output is open. The gates, tie cells and tie nets are
dont_touch, so that no repair sizes, buffers or removes them. The database will
not rewire a pin of a dont_touch cell or net, so an ECO clears dont_touch on the
spare it takes and on that group's tie net first, and sets it again on the tie net
afterwards. The placement reports and the floorplan checks count the spares apart
from the function's cells, and the SLVT share leaves them out.

There are no spare flip-flops. A register needs a clock from the tree and a place
on a scan chain, which a metal-only change cannot give it, and a flip-flop under
dont_touch stops the clock tree builder.
