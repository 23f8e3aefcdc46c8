Closing the 1.2 GHz grade
=========================

The 1.2 GHz grade closes release 1.2's function (REVISION 0x0103) at 833 ps in
release 1.2's slot. Its tile starts from release 1.0's synthesized tile netlist at
60% in release 1.0's outline (43.848 x 85.320 um). Its top is the grade's RTL
synthesized with release 1.2's settings (45,332 cells) and laid out in arrangement
B, with every pin placed from release 1.2's pin order
(``grade/gemm_1.2_pin_order.csv``). Both levels run the released stage scripts,
unchanged, in a copy of the flow (``build/gemm_1200/flow``) that takes the grade's
constraints under the released names and reads SLVT as a third flavour.

This record is of run grade-1, the working build with the layout scripts of commit
``76238ad``. The figures before any change are those of release 1.2's layouts
timed at 833 ps (run record "Release 1.2 at 833 ps"). The release run from a clean
clone (release-1.3) gave the same layouts, and its paths by class and its DRC
draws are given in sections of their own below.

Levers
------

Two levers were used, and nothing else.

SLVT is the first. The released flow's common settings list RVT and LVT, which is
all that the tile's stages read, while the top's stages read SLVT as well. The
copy's common settings add SLVT as a third flavour, so placement, repair and the
clock tree of both levels may size a cell into SLVT. In the tile, 728 cells of the
synthesized logic became SLVT, and the repair added 201 SLVT cells.

The second is the scan ports' budget in ``func``. The scan inputs and the scan
outputs take 355 ps, the result stream's budget on the west edge, in place of the
operand stream's 445 ps. In ``func`` ``scan_en`` is low, so the scan ports carry
no data and their budget is the engine's own. On a given layout this gains exactly
90.0 ps on every scan port path (run record "Release 1.2 at 833 ps").

No RTL patch was added, and no buffer tree or skid buffer was written for
``res_tready``. Apart from the top's pin placement, which places each pin from
release 1.2's pin order, no stage script or setting of the released flow changed.
Placement, sizing, hold repair and the clock tree ran as in release 1.2, at
833 ps.

Tile
----

The tile was floorplanned at 60.0% in 43.848 x 85.320 um. On release 1.2's tile at
833 ps the multiplier missed by 30.7 ps and the accumulate loop by 26.2 ps, both
logic depth in LVT cells. With SLVT in the new layout, sign-off's timing of the
grade's tile (``--only timing``) gives +23.3 ps of setup at SS, +10.3 ps of hold at FF and
+185.2 ps of setup at TT. The clock latency is 153.3 ps, the tile's clock skew
18.7 ps and the port skew 14.3 ps.

Top
---

The first placed top of the grade, with ideal clocks and the scan outputs still on
445 ps in ``func``, missed setup by 13.3 ps at ``scan_out[11]``. Chain 11 is one of
the top's own chains. Its last register stands in the west leg, and its output pin
on the east edge, so the path crosses the die. On release 1.2's layout at 833 ps
``scan_out[10]`` had missed in the same way by 22.2 ps with no cell lever left
(run record "Release 1.2 at 833 ps"). The scan outputs carry no data in ``func``,
so they were given the scan inputs' 355 ps (commit ``9b434f6``), and the placed
top then met with +6.3 ps.

The routed top, after its repair, meets +11.5 ps of setup and +12.9 ps of hold in
the flow's report, and sign-off's timing (``--only timing``) passes in every mode
and corner.

In release 1.2's layout ``res_tready`` reaches 1,559 register inputs, and at 833 ps
it missed by 37.4 ps at the top and by 42.8 ps flat. The plan held a buffer tree for
its fan-out, or a registered ready with a two-entry skid buffer, in reserve, and
neither was written. The layout tool's repair at the top, run by the released
scripts at 833 ps, built a buffer tree of its own on the ready's fan-out, and the
path closed. The worst functional path of the whole engine in flat timing is now an
operand input at +14.4 ps, so every path from ``res_tready`` meets by at least that
much.

Flat timing
-----------

``make check-flat_timing-1200`` linked the grade's netlists and extraction with the
grade's constraints, period and limits::

  flat_timing: func  constraints constraints/gemm_1200_func.sdc, clk period 833 ps (expected 833)
  flat_timing: func  seam tile (1,0) into the top        setup    105.1 ps (SS), hold    33.4 ps (FF), meets
  flat_timing: func  whole design setup     14.4 ps (SS), op_tdata[10] to u_load.beat_data[10]$_DFF_P_/D
  flat_timing: func  whole design hold      10.9 ps (FF), u_tile_1_1/a_data[2]$_DFF_P_/QN to u_tile_1_1/a_data[7]$_DFF_P_/SI
  flat_timing: clk skew 83.0 ps over 36601 sinks (limit 90), latest flop 20.7 ps after the mean (at most 25), memory leads outside 55 to 65 ps: 0, insertion 413.2 ps at 22512 tile flops (limit 595)
  flat_timing: PASS worst seam setup 105.1 ps at SS, hold 33.4 ps at FF, skew 83.0 ps, tile insertion 413.2 ps

All 22 memory clock pins arrive 55.5 to 62.4 ps before the flop mean at SS. In
``shift`` the worst setup is +406.5 ps and the worst hold +10.9 ps. The worst shift
path is the same crossing into the parity test synchronizer as on release 1.2's
layout, bounded to 833 ps, and has 219.8 ps less slack in the grade's layout.

Before and after
----------------

The column before is release 1.2's layouts at 833 ps with the grade's constraints.
There each level was timed alone in the layout tool, while the column after holds
sign-off's timing of each level. On release 1.2 at 889 ps that timer read 6.5 ps
less than sign-off on the tile and 2.0 ps more on the top (run record "Release 1.2
at 833 ps"). The flat figures come from the same check in both columns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 at 833 ps
     - grade-1
   * - tile setup at SS
     - -30.7 (multiplier), -26.2 (accumulate loop)
     - +23.3
   * - tile hold at FF
     - +11.7
     - +10.3
   * - top setup at SS, ``res_tready`` into the rounder
     - -37.4
     - met, with +11.5 for the whole top in the flow's report
   * - top scan inputs in ``func``
     - -49.8 on 445 ps
     - met on 355 ps
   * - top scan outputs in ``func``
     - -22.2 on 445 ps
     - met on 355 ps
   * - top hold at FF
     - +12.8
     - +12.9 in the flow's report
   * - flat setup in ``func``, whole engine
     - -42.8 (``res_tready``)
     - +14.4 (``op_tdata[10]``)
   * - flat hold in ``func``
     - +11.9
     - +10.9
   * - flat setup and hold in ``shift``
     - +626.3 / +11.9
     - +406.5 / +10.9
   * - worst seam, setup / hold
     - +110.3 / +39.6
     - +105.1 / +33.4
   * - skew across the hierarchy (limit 90)
     - 77.3
     - 83.0
   * - insertion at the tile flops (limit 595)
     - 437.0
     - 413.2
   * - SLVT share of placed cells, tile / top
     - 0.0% / 3.0%
     - 5.5% / 3.9%

Slacks and times are in ps.

Classes in the release run
--------------------------

The release run (release-1.3) built every level from a clean clone of commit
``c73188f`` with ``make signoff``. Its grade layouts are the same files, byte for
byte, as those of grade-1: the top's DEF, netlist, extraction and GDS, and the
tile's DEF, netlist, extraction, abstract and slow and fast Liberty views. ``make
grade-end-timing`` (commit ``717d3ef``) timed them with the script, constraints
and corners that timed release 1.2's layouts at 833 ps for the column before (run
record "Release 1.2 at 833 ps"). Each level was timed alone in the layout tool,
and ``GRADE_END_TILE`` and ``GRADE_END_TOP`` named the release run's folders, so
nothing was built. The count of endpoints below 0 follows each figure.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2 at 833 ps
     - release-1.3
   * - tile multiplier, ``b_data`` and ``a_data`` into ``product``
     - -30.7 (76)
     - +19.6 (0)
   * - tile accumulate loop, ``product_first`` and ``product`` into ``sum``
     - -26.2 (110)
     - +30.3 (0)
   * - top, ``res_tready`` into the rounder
     - -37.4 (225)
     - +15.1 (0)
   * - top, ``op_tdata`` into ``u_load.beat_data``
     - +41.6 (0)
     - +12.2 (0)
   * - top scan inputs in ``func`` at 355 ps
     - +40.2 (0)
     - +13.9 (0)
   * - top scan outputs in ``func`` at 355 ps
     - +67.8 (0)
     - +38.5 (0)
   * - top scan inputs in ``func`` at 445 ps
     - -49.8 (7)
     - -76.1 (8)
   * - top scan outputs in ``func`` at 445 ps
     - -22.2 (1)
     - -51.5 (2)
   * - seams, flat, worst setup / hold
     - +110.3 / +39.6
     - +105.1 / +33.4
   * - tile / top hold at FF, ``func`` and ``shift``
     - +11.7 / +12.8
     - +10.7 / +12.9
   * - tile / top setup in ``shift``
     - +1,550.8 / +626.3
     - +1,542.7 / +406.5

Setup is at SS and slacks are in ps. The rows at 445 ps use release 1.2's
constraints with every 889 read as 833, as in the column before, and the grade is
not judged on them. The seams come from the flat timing check, which the release
run ran on its own views (PASS, whole engine +14.4 ps at ``op_tdata[10]`` in
``func``). Sign-off's timing in the release run gave the tile +23.3 ps of setup
and +10.3 ps of hold, and the top +13.0 ps and +12.8 ps, with SIGNOFF PASS at both
levels.

The 20 worst setup endpoints of each level fall into these classes:

=====  ====================================  ======  ================
level  class                                 paths   slack (ps)
=====  ====================================  ======  ================
tile   multiplier                            19      +19.6 to +31.4
tile   accumulate loop                       1       +30.3
top    ``res_tready`` into the rounder       17      +15.1 to +24.1
top    ``op_tdata`` into ``u_load``          2       +12.2 and +24.0
top    scan inputs at 355 ps                 1       +13.9
=====  ====================================  ======  ================

The multiplier is still the tile's worst class. Its worst path now has 20 cells,
8 of them SLVT, and ``b_data[9]`` drives 46 loads through an SLVT OR2x4. The loop
from ``product_first`` into ``sum`` meets by 30.3 ps. This timer reads 3.7 ps less
than sign-off on the tile and 0.8 ps less on the top::

  19.6  20  682.6  5.8  launch 167.6  capture 138.4  0/12/8  b_data[9] -> g_row[2].g_col[1].u_cell.product[15]
  30.3  18  674.1  6.4  launch 171.0  capture 141.6  2/13/3  product_first -> g_row[1].g_col[2].u_cell.sum[30]

At the top, ``res_tready`` now meets by 15.1 ps. Its path takes the input buffer,
an OR2, an AND2 and an inverter in SLVT, one hold buffer and three SLVT repair
buffers, whose largest fanout is 19, into an OA332 and AO332 select, now LVT where
release 1.2 had RVT. The worst path of the top is an operand input,
``op_tdata[10]`` at +12.2 ps. It keeps the operand stream's 445 ps budget, and its path holds six hold
buffers in a row (five BUFx4 and one BUFx2, 236.4 ps of the path's 277.0 ps in
cells)::

  12.2   7  277.0  0.8  start 850.5  capture 351.1  7/0/0  op_tdata[10] -> u_load.beat_data[10]
  15.1  11  331.3 10.5  start 761.0  capture 342.4  1/2/8  res_tready -> u_rounder.res_tdata[149]
  13.9   9  157.4 15.1  start 760.6                 0/0/9  scan_in[2] -> u_tile_0_0/scan_in[2]

The scan inputs keep 13.9 ps, 26.3 ps less than on release 1.2's layout, and on
445 ps they would miss by 76.1 ps. The scan outputs would miss by 51.5 ps at
``scan_out[10]``. The grade therefore rests on the scan ports' 355 ps in ``func``
at both the inputs and the outputs.

Hold at FF stays above 10 ps. The worst at the tile is ``b_in_parity[2]`` into
``b_parity[2]`` (+10.7 ps) and at the top a scan hop in splitter lane A (+12.9 ps),
alike in ``func`` and ``shift``.

SLVT and leakage
----------------

``make grade-slvt-report`` counts the placed cells of each flavour by kind and sums
each level's leakage at SS, 0.63 V, 100 C from the kit's Liberty files, beside
release 1.2's. Lines of its report::

  SLVT share of placed cells (%)             0.0         5.5         3.0         3.9
  leakage at SS, 0.63 V, 100 C (uW)
    total                                  93.31      165.35      414.64      478.55

The columns are release 1.2's tile, the grade's tile, release 1.2's top and the
grade's top. The top's figures cover its own cells, without the tiles and
memories.

===========================================  ===============  ===============
figure                                       tile             top
===========================================  ===============  ===============
SLVT cells, grade-1                          929 of 16,989    2,517 of 64,536
SLVT share, grade-1 (release 1.2)            5.5% (0.0%)      3.9% (3.0%)
leakage at SS in uW, grade-1 (release 1.2)   165.35 (93.31)   478.55 (414.64)
===========================================  ===============  ===============

Of the tile's 929 SLVT cells, 728 are synthesized logic sized into SLVT and 201 are
repair cells. Release 1.2's top held 1,964 SLVT cells.

Both levels stay far under the cap of 32%. The tile's leakage at SS rose by 77%
and the top's own by 15%.

Buffers
-------

=============================  ===============  ===============
cells                          tile, grade-1    top, grade-1
                               (release 1.2)    (release 1.2)
=============================  ===============  ===============
timing and slew repair         704 (588)        16,563 (17,088)
hold buffers                   1,086 (1,189)    2,191 (2,945)
placed cells                   16,989 (17,049)  64,536 (65,979)
=============================  ===============  ===============

The whole engine holds 200,448 placed cells, against 202,371 in release 1.2. The
tile gained 116 repair cells and lost 103 hold buffers. The top lost 525 repair
cells and 754 hold buffers, although SLVT is faster at FF as well.

Power by part
-------------

Sign-off's power check on the bench's sustained workload at TT, in the release
build (release-1.3), split by ``make check-power_share``::

  power_share: PASS, own logic 18.814 mW (limit 19.6 mW), tiles 58.016 mW (largest 7.252, limit 7.57 mW each), memories 104.988 mW, sum 181.818 of 181.818 mW

====================  ===============  ===============  ==========
part                  release 1.2      grade            limit
====================  ===============  ===============  ==========
a tile                6.762 mW         7.252 mW         7.57 mW
the top's own logic   17.465 mW        18.814 mW        19.6 mW
the 14 memories       100.515 mW       104.988 mW       none
the engine            172.075 mW       181.818 mW       187.4 mW
====================  ===============  ===============  ==========

Every figure rests on the memories' typical views and is an estimate. The tile
drew 7.3% more than release 1.2's, close to the clock ratio of 6.7%, and the own
logic 7.7% more. The static drop was 0.32% in the tile and 1.49% in the top,
against 1.0% and 2.0%.

Results of the release build
----------------------------

The release build (run record "Release run", section Release 1.3) signed off both
levels whole: SIGNOFF PASS on ``gemm_tile_1200`` (28 checks passed) and
``gemm_1200`` (30), with setup at SS of +23.3 and +13.0 ps and hold at FF of +10.3
and +12.8 ps. Its layouts equal grade-1's byte for byte, so every figure of grade-1
in this record is also the release build's. ``make grade-checks`` passed there:
four-state simulation, SLVT share, pin offset (0 over 1,242 nets), scan shift
through all 5 chains of the tile and 15 of the top, flat timing, the drop-in
comparison with release 1.2 and the power share. ``make grade-floorplan-checks``
passed on grade-1 (the tile at 60.0% in release 1.0's outline, 17 of 17 rules at
the top).

DRC draws
---------

Sign-off's DRC of ASAP7 checks a die of more than 36 windows of 10 um on 36 of
them or a fifth, whichever is more (sign-off manual, section "decks", ASAP7). The
grade's top has the outline of release 1.2, which the run cuts into 735 windows
(35 columns by 21 rows of 9.948 x 9.836 um), so each draw judges 147. The release
run's whole sign-off of ``gemm_1200`` made the default draw. Three more draws ran
on the same GDS in the release run's folder, two at a time with two cores each,
once that run had finished the top's layout::

  signoff run signoff/gemm_1200.toml -j 2 --only drc --seed N --out build/gemm_1200/drc_seedN

Every draw passed. Each also held the GDS to the database (every wire, via, pin
and cell), and each left unjudged the markers of rules that stock blocks break
too:

=======  =======  ==========  ====================  =======  ========
seed     verdict  violations  stock markers, rules  windows  time (s)
=======  =======  ==========  ====================  =======  ========
default  PASS     0           105,094 in 16         147      6,319
2        PASS     0           108,380 in 14         147      9,241
3        PASS     0           107,385 in 16         147      9,190
4        PASS     0           106,723 in 13         147      7,073
=======  =======  ==========  ====================  =======  ========

The default draw ran on six cores inside the whole run. Seeds 2 and 3 ran side by
side while the release run still built and signed off other levels, and seed 4
ran alone after it.

Windows reached
~~~~~~~~~~~~~~~

A draw lists its windows only as numbered files (``windowN.gds`` in ``drc/``, in
the order of the draw), and neither its report nor the command lines give a
window's box. As for release 1.2 (run record "Masks and DRC windows of the
metal-only change"), each file was placed on the window that holds nearly all of
its shapes within 1 um, here with ``flow/drc_draws.py place``, and ``flow/drc_draws.py
count`` joined the four lists. The release 1.2 rule asks for 99% of a file's
shapes, and it stopped on ``window143.gds`` of seed 2. That file holds only 4,078
shapes, 98.48% of them near window 6,10 and at most 17.51% near any other. The
rest belong to one cell 0.108 um wide at x = 48.0 um, 11.6 um west of the
window. Files are therefore placed at 95%. Eight files of seeds 2 to 4 were
placed between 97.43% and 98.57%, all others at 99.00% or more, and no file had
more than 81.15% near a second window. The 147 files of each draw fell on 147
different windows, and the four lists joined as follows::

  drc_draws: 4 draws reached 259 of 735 windows, 84 by one draw and 175 by more; 476 reached by none

=================================  =======  =======  ===========
windows                            on die   reached  by no draw
=================================  =======  =======  ===========
outside the tile array             355      229      126
over channels or the array's edge  200      23       177
inside one tile                    180      7        173
all                                735      259      476
=================================  =======  =======  ===========

The split by region was counted from the eight tile placements in the top's DEF
and the tile's outline (43.848 x 85.320 um), by a short script that was not kept.
The draws overlap far more than uniform draws would, since four uniform draws of
147 would reach about 434 windows. They favour the windows outside the array and
reach few over it.

Not checked
~~~~~~~~~~~

476 of the top's 735 windows were judged by none of the four draws, 177 of them
over the channels between tiles and along the array's edges, where the nets
between neighbouring tiles cross. Windows inside one tile hold the tile's own
layout and any top wiring over it. The tile's layout is also judged in the tile's
own sign-off draws, the wiring over it only here. The windows reached rest on placing each file by its content on an even
35 x 21 grid, not on a list from the command.
