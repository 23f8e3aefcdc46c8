Integration notes
=================

These notes are for the chip's integration of the engine. The engine is delivered
as a hard macro with its GDS, LEF, Liberty at the slow, typical and fast corners,
netlist, extraction and constraints of both modes, and the tile abstract with its
pin order. ``make handoff`` builds them all from the finished layouts into
``build/handoff``. The memories have abstracts and typical timing only, so the
GDS holds no layout inside them and every figure that rests on them is an
estimate.

Outline and pins
----------------

The macro is a rectangle of 348.2 x 244.6 um. Operand stream pins lie on the north
edge; result stream, ring, reset, ``scan_en`` and scan input pins on the west
edge; scan output pins on the east edge. Signal pins are on M4 (east and west
edges) and M5 (north edge).

Routing and supply
------------------

The engine routes signals on M1 to M7. One third of the M7 tracks over the block
is kept free for the chip's buses, in eleven bands of routing blockage that run
east to west; a chip bus may use those tracks. M8 and M9 carry the engine's supply
straps, and its supply pins (VDD, VSS) are on M9. The chip's grid must reach those
pins; the engine's own static drop is held to 2.0% of the supply, and a tile's to
1.0%, so that 3% is left to the engine as a whole.

Clocks and resets
-----------------

``clk`` runs at 1.125 GHz and ``ring_clk`` at 100 MHz, asynchronous to it. Both
enter at the pins named in the interface and have their trees inside the macro.
Port budgets count from the mean clock arrival at the engine's registers: an
operand input may arrive 445 ps after that edge, a result output is valid 355 ps
before the next, and ring ports have 4 ns each way. In the finished layout the
mean clock arrival at the top's registers is 367 ps at SS, and the insertion at
the tile flops, measured flat, is at most 398 ps, against a limit of 595 ps
(run record "Top sign-off").

``rst_n`` and ``ring_rst_n`` are asynchronous and synchronized inside. They must be
held for at least 48 ``clk`` cycles and 16 ``ring_clk`` cycles, and each domain may
be reset alone, as the interface describes.

Modes
-----

Two modes are constrained: ``func`` (``scan_en`` = 0, both clocks at speed) and
``shift`` (``scan_en`` = 1, both clocks at 10 ns). The constraints of each mode and
level are in ``constraints/``. In ``shift`` the twelve ``clk`` chains and three
``ring_clk`` chains are reached through ``scan_in``, ``scan_out``,
``ring_scan_in`` and ``ring_scan_out``; chains 0 to 3 run through tile row 0, 4 to
7 through tile row 1 and 8 to 11 through the top. The chains are stitched after
synthesis, so their lengths and polarities are given with the netlist
(``gemm_scan_chains.txt``). In the finished layout they are:

==================================  ==========================  ======  =========
inputs                              through                     flops   polarity
==================================  ==========================  ======  =========
``scan_in[0]``, ``scan_in[4]``      tile rows 0 and 1           3,296   same
``scan_in[1]``, ``scan_in[5]``      tile rows 0 and 1           2,328   same
``scan_in[2]``, ``scan_in[6]``      tile rows 0 and 1           2,512   same
``scan_in[3]``, ``scan_in[7]``      tile rows 0 and 1           3,120   same
``scan_in[8]``, ``[9]``, ``[11]``   the top's own registers     3,517   inverted
``scan_in[10]``                     the top's own registers     3,516   same
``ring_scan_in[0]``, ``[1]``        tile rows 0 and 1           200     same
``ring_scan_in[2]``                 the top's own registers     72      same
==================================  ==========================  ======  =========

A chain holds registers of one clock only and has no lockup latch. ``scan_en``
reaches every scan register through a buffer tree inside the macro.

Tile abstract
-------------

``gemm_tile`` is 43.848 x 85.320 um. Its pins lie on the edges that the
specification lists, with every east pin on the track and layer of its west
partner (M4) and every south pin on those of its north partner (M5), so abutting
nets cross each channel straight. Its supply pins are on M6.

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
between tiles hold none. In the finished layouts (run record "Spare cells"):

=========  ====================  ======  =====  =====================  ==================
level      grid pitch            groups  gates  share of own cells     farthest register
=========  ====================  ======  =====  =====================  ==================
gemm_tile  14.256 x 14.040 um    18      162    0.95% of 17,049        13.8 um
gemm       27.540 x 27.540 um    75      675    1.04% of 64,957        27.3 um
=========  ====================  ======  =====  =====================  ==================

The distance to the farthest register is taken from its centre to the centre of
its nearest group, along x plus y. With its eight tiles the engine holds 1,971
spare gates.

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
