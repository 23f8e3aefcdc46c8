Release notes
=============

Version 1.4, power recovery (not released)
------------------------------------------

Release 1.4 of Boonville-GEMM is release 1.2's function at 889 ps with REVISION
0x0104, laid out anew in release 1.2's slot to draw less power. Its levels are
``gemm_tile_lp`` and ``gemm_lp``, and its layout scripts those of commit
``4902261``. From a fresh clone of that commit with an empty build folder (run
trial-1.4) both levels were built and signed off: SIGNOFF PASS on ``gemm_tile_lp``
(28 checks) in ``make signoff`` and SIGNOFF PASS on ``gemm_lp`` (30) in a run by
hand in the same build, after ``make signoff``'s own run of it had been killed for
want of memory; ``make lp-checks`` passed there, and ``signoff run --release``
gave SIGNOFF PASS on ``gemm_tile_lp`` (29) and ``gemm_lp`` (31)
with nothing open. It is not released, since no
``make signoff`` of the seven levels has passed whole from a fresh clone (section
Open). Release 1.2 stays the product at 1.125 GHz.

The register
~~~~~~~~~~~~

REVISION reads 0x0104 (major release 1, minor release 4), and a write to it is
answered with 0x0104. Every other register, port and cycle count is release
1.2's, and ``make trace-compare`` holds every output of the engine to release
1.2's on both edges of both clocks in every bench run.

What changes for the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Nothing of the slot: the outline, every pin, the pin order, the M7 bands and
  both supply nets' shapes are release 1.2's (the drop-in check passed in
  trial-1.4), and so are the constraints, the port budgets in ``func`` included.
- Power: the eight tiles and the top's own logic draw 63.967 mW on the bench's
  workload at TT, against 71.561 mW in release 1.2, and the engine 164.478 mW
  (estimates).
- Leakage at SS and 100 C: 87.4 uW a tile and 342.9 uW in the top's own cells,
  against 93.3 and 414.6 uW.
- Views: a chip must time release 1.4 with its own views; ``make handoff-1.4``
  gathers the same 22 files as release 1.2's into ``build/handoff_1.4``.

Main figures
~~~~~~~~~~~~

Every figure comes from trial-1.4: the sign-off runs of both levels (sign-off),
``make lp-checks`` (checks), ``flow/grade_slvt.py`` (report) and the cell count
(cells).

=======================================  ==================================  ========
figure                                   value                               run
=======================================  ==================================  ========
clock                                    889 ps (1.125 GHz)                  sign-off
result tile interval (at most 2,450)     2,066 cycles                        sign-off
setup at SS in ``func``, tile / top      +23.7 ps / +28.5 ps                 sign-off
hold at FF in ``func``, tile / top       +5.7 ps / +13.3 ps                  sign-off
setup at SS in ``shift``, top            +681.7 ps                           sign-off
whole flat design, setup / hold          +16.1 ps / +8.0 ps in ``func``,     checks
                                         +680.4 ps / +8.0 ps in ``shift``
worst seam, setup / hold                 +79.7 ps / +25.3 ps                 checks
clock skew across the hierarchy          79.6 ps (target 90 ps)              checks
memory clock leads, latest flop          57.9 to 62.3 ps before the flop     checks
                                         mean, latest flop 17.2 ps after it
                                         (at most 25)
insertion at the tile flops              515.9 ps (limit 595 ps)             checks
power on the workload at TT              164.478 mW (estimate; limit         sign-off
                                         164.92)
power of a tile / the top's own logic    6.619 mW / 11.018 mW (limits        sign-off,
                                         6.762 / 17.465)                     checks
tiles and own logic together             63.967 mW (limit 64.405)            checks
SLVT share, tile / top                   0.0% / 1.9% (limit 32%)             checks
leakage at SS and 100 C, tile / top's    87.4 uW / 342.9 uW (limits 93.3 /   report
own cells                                414.6)
placed cells of the whole engine         192,577, and 2,060 spare cells      cells
die area, tile / top                     3,741.1 um2 / 71,919.1 um2          sign-off
=======================================  ==================================  ========

Open
~~~~

- ``make signoff`` from a fresh clone of ``4902261`` ran the top sign-offs of
  three chains side by side, and the kernel killed those of ``gemm`` and
  ``gemm_lp`` for want of memory; it ended after 2 hours 32 minutes.
  Commit ``d2f5361`` makes the sign-offs take turns; that ``make signoff`` has not
  been run, so its wall time against the 5 hours is not known, and no release run
  was made (run record "Release run", section Release 1.4, trial run).
- DRC judges a fifth of the top's 735 windows in each draw. The default draw (also
  the release bars') and the draws of seeds 2, 3 and 4 passed on ``gemm_lp`` and
  together reached 254 windows; 481 were reached by none.
- The top's hold buffers rose from 2,945 to 3,454; their causes at the operand
  inputs and in the route stage were not taken.

Version 1.3, the 1.2 GHz grade
------------------------------

Release 1.3 of Boonville-GEMM is a faster grade of release 1.2: the same function
closed at 833 ps (1.2 GHz) at SS, 0.63 V, 100 C with 5% OCV and the same
uncertainties, as a drop-in for release 1.2's slot. Its levels are
``gemm_tile_1200`` and ``gemm_1200``. Its layout scripts are those of commit
``c73188f``, from a fresh clone of which the release build was made with ``make
signoff`` (with ``--record``), which also rebuilt releases 1.1 and 1.2 and held
them to their fingerprints and view hashes (run record "Release run", section
Release 1.3). ``signoff run --release`` then gave SIGNOFF PASS on
``gemm_tile_1200`` (29 checks passed) and ``gemm_1200`` (31) with nothing open.
Release 1.2 stays the product at 1.125 GHz.

Commits after ``c73188f`` add make targets of further checks and reports, change
documents and run records, and add release 1.4 in files of its own. None of them
changes a layout or a view of release 1.3.

The register
~~~~~~~~~~~~

REVISION reads 0x0103 (major release 1, minor release 3), and a write to it is
answered with 0x0103. Every other register, port and cycle count is release
1.2's.

What changed for the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Nothing of the slot: the top's outline (348.192 x 206.550 um), every pin by
  name, direction, layer and track, the pin order, the eleven free M7 bands and
  both supply nets' shapes are release 1.2's; the drop-in check compared the two
  top abstracts in full and the pin order files line by line. The tile keeps
  release 1.0's outline, pins and pairing.
- Timing: ``clk`` runs at 833 ps. The port budgets stay in ns (445 ps on the
  operand stream, 355 ps on the result stream, 4 ns on the ring), so 361 ps and
  451 ps remain inside the engine. In ``func`` the scan ports take 355 ps, since
  they carry no data there (specification, section The 1.2 GHz grade).
- Views: every view is the grade's own, built by ``make handoff`` into
  ``build/handoff_1.3``, the same 22 files as release 1.2's hand-off. The GDS
  holds cells named ``gemm`` and ``gemm_tile`` like release 1.2's, so one chip
  library holds one of the two grades.
- Power: 181.8 mW on the bench's workload at TT against 172.1 mW for release 1.2
  (estimates, since the memories have typical views only), within the grade's
  187.4 mW; each tile draws 7.252 mW and the top's own logic 18.8 mW.
- Inside the outlines both levels were placed, sized and routed anew. The tile
  starts from release 1.0's synthesized netlist at 60%, and both levels may use
  SLVT (5.5% of the tile's cells, 3.9% of the top's). No RTL change beyond
  REVISION was needed.

Main figures
~~~~~~~~~~~~

Every figure comes from the release build of release 1.3: the whole sign-off
runs (sign-off), the project's checks (checks), the SLVT and leakage report
(report) and the cell count (cells). Release 1.2's figures are in the section
below.

=======================================  ==================================  ========
figure                                   value                               run
=======================================  ==================================  ========
clock                                    833 ps (1.2 GHz)                    sign-off
result tile interval (at most 2,450)     2,066 cycles                        sign-off
setup at SS in ``func``, tile / top      +23.3 ps / +13.0 ps                 sign-off
hold at FF in ``func``, tile / top       +10.3 ps / +12.8 ps                 sign-off
setup at SS in ``shift``, tile / top     +1,561.9 ps / +414.7 ps             sign-off
whole flat design, setup / hold          +14.4 ps / +10.9 ps in ``func``,    checks
                                         +406.5 ps / +10.9 ps in ``shift``
worst seam, setup / hold                 +105.1 ps / +33.4 ps                checks
clock skew across the hierarchy          83.0 ps (target 90 ps)              checks
memory clock leads, latest flop          55.5 to 62.4 ps before the flop     checks
                                         mean, latest flop 20.7 ps after it
insertion at the tile flops              413.2 ps (limit 595 ps)             checks
port registers from the mean arrival     12.3 ps (limit 30 ps)               sign-off
static IR drop, tile / top               0.32% / 1.49% (estimate)            sign-off
power on the workload at TT              181.8 mW (estimate; limit 187.4)    sign-off
power of a tile / the top's own logic    7.252 mW / 18.8 mW (limits 7.57 /   sign-off,
                                         19.6)                               checks
SLVT share, tile / top                   5.5% / 3.9% (limit 32%)             checks
leakage at SS and 100 C, tile / top's    165.4 uW / 478.6 uW (release 1.2:   report
own cells                                93.3 / 414.6)
placed cells of the whole engine         200,448, and 2,060 spare cells      cells
die area, tile / top                     3,741.1 um2 / 71,919.1 um2          sign-off
coverage, lines and branches             100% at both levels                 sign-off
=======================================  ==================================  ========

Open or not judged
~~~~~~~~~~~~~~~~~~

Nothing of the grade stands on the list of open items. These limits of what was
judged remain, besides those of release 1.1 below that still hold:

- The memories are black boxes with typical timing only, so their paths, the
  power and the drop are estimates, and the grade's power limits are met on
  estimates.
- Sign-off's DRC judges a fifth of the top's windows in each draw. The default
  draw and those of seeds 2, 3 and 4 on the grade's GDS passed and together
  reached 259 of its 735 windows, most of them outside the tile array. 476 were
  judged by none, 177 of them over the channels and the array's edges (run record
  "Closing the 1.2 GHz grade", section DRC draws). Markers in the rules that stock blocks also break are not judged.
- The tile's hold at FF is +10.3 ps and the whole flat design's +10.9 ps, where
  the tile's constraints keep 10 ps of margin for flat timing.
- The tile's leakage at SS and 100 C rose by 77% with SLVT (165.4 uW against
  93.3 uW), and the top's own cells' by 15%; no limit bounds leakage, and the
  32% cap holds SLVT back.
- A chip that drives the scan inputs or reads the scan outputs in ``func`` must
  meet 355 ps at them, where release 1.2 gave 445 ps.
- The surviving mutants (two of 30 at the top, four of 30 and three of the 20
  control mutants at the tile) are those of release 1.2 and are listed in
  ``tb/README.rst``.
- Release 1.2's open DRC window 15, 10 concerns release 1.2's layout only.

Rebuilding and checking
~~~~~~~~~~~~~~~~~~~~~~~

From a clone of the release commit, ``make signoff`` rebuilds releases 1.1, 1.2
and 1.3 and signs off all five levels; ``make handoff`` writes the hand-off views
of releases 1.2 and 1.3. ``make grade-final`` builds the grade alone, once release
1.1's tile (``make tile-final``) exists. ``grade/`` holds the grade's REVISION
patch, its further RTL patches (none) and release 1.2's pin order, from which its
pins are placed.


Version 1.2
-----------

Release 1.2 of Boonville-GEMM is commit ``9b9f3ec``. It adds one read-only
register, REVISION, at address 0x4 of node 0, and is built as a metal-only change
of release 1.1's finished top: every cell, spare and filler of 1.1 keeps its place,
orientation and size, and only wiring on M1 to M4 changed. It was built once from
a fresh clone into an empty build folder with ``make signoff`` (with
``--record``) at commit ``f825f94``, which rebuilds release 1.1, signs it off,
applies the change and signs that off as the level ``gemm_eco``. Commit
``9b9f3ec`` fixes a fault of the project's flat timing check found in that build
and changes no layout script; the checks and then ``signoff run --release`` on
all three levels ran at it in the same build (run record "Release run", section
Release 1.2). Later commits change documents, the project's own layout
comparison scripts and a stand-in DRC check only.

.. image:: images/gemm_eco_region.png
   :width: 420

The change lies on M1 to M4 west of tile (0, 0). The picture (``make eco-images``)
draws the changed shapes in red over release 1.2's layout.

The register
~~~~~~~~~~~~

REVISION reads 0x0102: bits 15:8 give the major release (1) and bits 7:0 the
minor release (2). A write to it is ignored and its response carries 0x0102. No
access to it raises a status bit, and addresses 0x5 to 0xF of node 0 still read
0. Releases 1.0 and 1.1 read 0 at address 0x4, so software takes 0 as "1.0 or
1.1". No other register, port, budget or unit changed, and the tile is release
1.1's. The RTL and bench change is the patch ``eco/revision.patch``, which make
applies to a copy of the sources, so the RTL stays frozen at commit ``657ffbb``.

What changed for the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Masks: seven masks changed, M1, V1, M2, V2, M3, V3 and M4. The base layers,
  M5 to M9 and V4 to V8 are those of release 1.1.
- Views: the top's GDS, netlist, extraction and Liberty views, and the resolved
  constraints, were built again from the changed layout. The top's LEF keeps
  every pin, obstruction, M7 band and supply pin of 1.1 (compared in the run
  record), and the pin order files are the same. The tile's views are 1.1's.
- Timing: the worst setup and hold of the top, the clock arrivals and the memory
  clock leads are those of 1.1 to 0.1 ps, and the port arcs of the Liberty views
  those of 1.1 to 0.01 ps; the minimum period of ``ring_clk`` in the views rose
  from 813.6 to 816.1 ps at SS (run record "Metal-only change of
  release 1.2").

Targets and figures
~~~~~~~~~~~~~~~~~~~

The figures come from the release run of release 1.2 (commits ``f825f94`` and
``9b9f3ec``), except the leakage and the power of a tile and of the own logic,
which were read later from release 1.2's layouts and sign-off results. They equal
release 1.1's, except where the run record "Metal-only change of release 1.2" says
otherwise: 8 spare gates of group 26 are in use, 16 nets were routed again, and
the top's wire length grew by 76 um to 476,166 um.
Where the top has figures of both ``gemm`` and ``gemm_eco``, those of
``gemm_eco`` are given. In the last column, sign-off means the whole sign-off runs
of the release build and checks the project's checks in it, and the other names
are make targets, run records or bench runs. Cell counts leave out fill, tap,
decap and spare cells (180 at the tile, 620 at the top). The whole design's flat
setup in ``func`` is that of a scan input on its 445 ps budget.

====================================  ==================  ======================  ==========================
figure                                required            value                   run
====================================  ==================  ======================  ==========================
clock at SS, 0.63 V, 100 C            889 ps              889 ps                  sign-off
result tile interval                  at most 2,450       2,066 cycles            bench ``workload``
                                      cycles
cells added, removed, resized, moved  0                   0, 0, 0, 0              sign-off
nets rerouted                                             16                      sign-off
masks changed                         M1 to M4 and vias   7 (M1, V1, M2, V2, M3,  ``make eco-masks``
                                                          V3, M4)
memory leads and skew against 1.1     within 1 ps         0.0 ps                  ``clock_compare``
DRC windows of the changed wiring     every one judged    3 of 4 (15, 10 open)    DRC draws
faults of the REVISION lines caught   all                 16 of 16                sign-off
setup at SS in ``func``, tile / top   slack >= 0          +31.8 / +4.2 ps         sign-off
hold at FF in ``func``, tile / top    slack >= 0          +10.9 / +12.7 ps        sign-off
``shift``, setup / hold, top          slack >= 0          +685.0 / +12.7 ps       sign-off
whole flat design, setup / hold       setup and hold met  0.0 / +11.9 ps in       checks
                                                          ``func``
worst functional path, flat           setup met           +13.2 ps                checks
flat seam timing, setup / hold        setup and hold met  +166.3 / +39.6 ps       checks
clock skew across the hierarchy       at most 90 ps       77.3 ps                 checks
memory clock lead before flop mean    55 to 65 ps         56.0 to 63.3 ps         checks
latest flop after the flop mean       at most 25 ps       14.0 ps                 checks
hold into the memory inputs at FF     slack >= 0          +22.4 ps                checks
insertion at the tile flops           at most 595 ps      437.0 ps                checks
port registers from mean arrival      within 30 ps        12.5 ps                 sign-off
static IR drop, tile / top            1.0% / 2.0%         0.32% / 1.42%           sign-off
                                                          (estimate)
SLVT share, tile / top                at most 32%         0.0% / 3.0%             checks
leakage at SS, tile / top's cells     reported            93.3 / 414.6 uW         ``make grade-slvt-report``
pin offset of tile-to-tile nets       0                   0 over 1,242 nets       checks
die area, tile                        3,742 um2           3,741.1 um2             sign-off
die area, top                         76,650 um2 (goals   71,919.1 um2            sign-off
                                      85,175 and 71,920
                                      um2)
cells, tile                           about 24,000        14,873 synthesized,     ``make cell-count``
                                                          17,049 placed
cells, the top's own logic            about 16,000        45,229 synthesized,     ``make cell-count``
                                                          65,979 placed
cells, whole engine                   about 208,000       202,371 placed          ``make cell-count``
top repair cells / hold buffers       reported            17,088 / 2,945          ``make cell-count``
tile utilization at start             60%                 60.0%                   tile placement
channels between tiles                at most 10 um       5.4 and 8.2 um          top placement
M7 tracks kept free                   one third           33.4% in 11 bands       floorplan checks
coverage, lines and branches          at least 90%        100% at both levels     sign-off
mutants caught, tile / top            reported            26 of 30 / 28 of 30,    sign-off
                                                          control 17 of 20 / 20
                                                          of 20
power on the workload at TT           reported            172.1 mW (estimate)     sign-off
power of a tile / own logic           reported            6.762 / 17.465 mW       ``check-power_share``
                                                          (estimate)
====================================  ==================  ======================  ==========================

Open or not judged
~~~~~~~~~~~~~~~~~~

The limits listed for release 1.1 below stand for 1.2 too. DRC judges a fifth of
the top's windows in each draw, and seldom a window that a tile fills. Of the four
windows that hold the changed wiring, three were judged by draws on the 1.2 GDS
(the default draw and seed 8). Window 15, 10, four fifths tile (0, 0), was reached
by none of 27 draws; it stands open in ``signoff/pending``, and the project's
window check, the kit's deck on the same clip of the 1.1 and 1.2 GDS, found no
new marker there (run record "Metal-only change of release 1.2", section DRC).
The release bars' own draw of 147 windows did not reach it either, and the row
was added after the release runs, whose list of open items was empty. Sign-off
1.6d, tried again, still draws a fifth of the windows by seed and cannot be
pointed at one.
The model has no registers, so REVISION is checked by the bench's own register
model only.

Rebuilding and checking
~~~~~~~~~~~~~~~~~~~~~~~

``make eco-final`` runs the start check and the change on release 1.1's finished
top and writes the GDS, views and pictures of release 1.2 to ``build/gemm_eco``.
``make eco-bench`` runs the bench on the patched copy of the sources, and ``make
eco-synth`` synthesizes the patched RTL. ``make eco-masks`` lists the masks that
changed between the GDS of releases 1.1 and 1.2, and ``make eco-windows`` the DRC
windows of the changed wiring with the draws that judged them. ``eco/`` holds the
patch, the change's design file, the fingerprints of the layouts of releases 1.1
and 1.2 and the hashes of both releases' hand-off views.

Version 1.1
-----------

Release 1.1 of Boonville-GEMM is commit ``da9143e``. It recovers area from the
top's outline: the die is 348.192 x 206.550 um (71,919.1 um2), 15.6% smaller than
release 1.0's 348.192 x 244.620 um. It was built once from a fresh clone into an
empty build folder with ``make signoff`` (with ``--record``), and then judged at
both levels with ``signoff run --release`` (run record "Release run").
Both levels gave SIGNOFF PASS in both runs, and the project's checks passed.
Later commits change documents, the cell count's classes, the placed picture's
script, a LEF comparison script and one comment in the clock procedures; none of
them changes a layout or a view.

What changed for the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Outline: 38.070 um less height, the same width. The origin stays at the
  southwest corner, and the tile array keeps its place from the south and east
  edges.
- Pins: every pin stays on its edge. The operand pins moved 2.5 um east, and the
  clock and reset pins on the north edge traded tracks (0.096 um apart). On the
  west edge the result stream moved 7.3 um south, the ring pins stayed within 12.7
  to 18.0 um but in another order, and the scan inputs stand in two groups, those of the
  chains through tile row 0 whose tile pins lie nearer the load unit's strip
  (``scan_in[0]``, ``scan_in[1]`` and ``scan_en``) at 176.0 to 182.1 um and the
  rest at 78.0 to 87.9 um. The scan outputs on the east edge stayed in place.
  ``gemm_pin_order.csv`` gives every position.
- Supply pins: the same 32 VDD and 31 VSS M9 straps at the same x positions and
  widths, now running from y = 0.531 to 206.019 um.
- M7 bands: the eleven free bands keep their x positions and widths and end at
  the new height, so a chip bus laid in a band of 1.0 lands on free tracks of 1.1.
- Clock: the top's tree grows from a trunk buffer at the die's mid-height; the
  insertion and the arcs of the Liberty views changed, and the integration notes
  give the new values. The skew across the hierarchy is 77.3 ps (99.8 ps in 1.0).

The RTL, the function, the ports and their budgets, the constraints, the tile and
its views, the supply plan and the drop shares are those of release 1.0.

Main figures
~~~~~~~~~~~~

Every figure comes from the release run of commit ``da9143e``: the whole sign-off
runs (sign-off), the project's checks (checks) and the cell count (cells), all
recorded in the run record "Release run". The bench figure comes from the bench
run ``workload`` inside sign-off.

=======================================  ==================================  ========
figure                                   value                               run
=======================================  ==================================  ========
result tile interval (at most 2,450)     2,066 cycles                        sign-off
clock                                    889 ps (1.125 GHz)                  sign-off
setup at SS in ``func``, tile / top      +31.8 ps / +4.2 ps                  sign-off
hold at FF in ``func``, tile / top       +10.9 ps / +12.7 ps                 sign-off
setup at SS in ``shift``, tile / top     +1,572.9 ps / +685.0 ps             sign-off
whole flat design, setup / hold          0.0 ps / +11.9 ps in ``func``,      checks
                                         +682.3 ps / +11.9 ps in ``shift``
clock skew across the hierarchy          77.3 ps (target 90 ps)              checks
memory clock leads, latest flop          56.0 to 63.3 ps before the flop     checks
                                         mean, latest flop 14.0 ps after it
insertion at the tile flops              437.0 ps (limit 595 ps)             checks
port registers from the mean arrival     12.5 ps (limit 30 ps)               sign-off
static IR drop, tile / top               0.32% / 1.42% (estimate)            sign-off
power on the workload at TT              172.1 mW (estimate)                 sign-off
die area, tile / top                     3,741.1 um2 / 71,919.1 um2          sign-off
placed cells of the whole engine         202,371, and 2,060 spare cells      cells
coverage, lines and branches             100% at both levels                 sign-off
mutants caught, all / control, tile      26 of 30 / 17 of 20                 sign-off
mutants caught, all / control, top       28 of 30 / 20 of 20                 sign-off
=======================================  ==================================  ========

Open or not judged
~~~~~~~~~~~~~~~~~~

Nothing stands on the list of open items, and the release bars passed. These
limits of what was judged remain:

- The memories are black boxes with typical timing only, so their paths, the
  power and the drop are estimates, and the GDS holds no layout inside them.
- Sign-off's DRC judges a fifth of the top's windows in each run (147 of 735 in
  1.1). Four draws on the release GDS passed (run record "Release run"); together
  they reached about 250 windows, and the other 485 or so were judged by no draw.
  Markers in the rules that stock blocks also break are not judged.
- The kit has no LVS deck: LVS traced metal and vias to the cells' pins and
  extracted no device.
- The flat timing of the whole design meets setup in ``func`` with no margin
  (0.0 ps, from ``scan_in[2]`` on its port budget into tile (0, 0)), and the
  top's sign-off setup slack at SS is +4.2 ps.
- The top's repair cells and hold buffers rose with the smaller outline rather
  than shrinking (run record "Floorplan study of release 1.1").
- Equivalence of the netlists with the RTL was proved with ``scan_en`` = 0 only.
- The four-state simulation cannot show a reset missing from a clock gate's
  enable.
- The surviving mutants of both levels are listed in ``tb/README.rst``.
- The top's M9 grid holds narrow supply shapes that the LEF lists as pins; the
  deck's M9 spacing markers at them are in the rules that stock blocks also break.

Rebuilding and checking
~~~~~~~~~~~~~~~~~~~~~~~

From a clone of commit ``da9143e``, the commands of release 1.0 below rebuild and
judge release 1.1. In its release run ``make signoff`` took 47 minutes of wall
time. A clone of commit ``43f7ff0`` rebuilds release 1.0.

Version 1.0
-----------

Release 1.0 of Boonville-GEMM is commit ``43f7ff0``, the commit that an integrator
builds the engine from. It was built once from a fresh clone into an empty build
folder with ``make signoff``, and then judged at both levels with ``signoff run
--release``, which applies the release bars and allows no open item (run record
"Release run"). Both levels gave SIGNOFF PASS in both runs, and the project's
checks passed. Later commits change documents only.

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

- The specification, the interface document, the design review and the
  integration notes in ``doc/``.
- The reference model and its checks (``model/``), the generated cases
  (``tests/``) and the self-checking top-level bench (``tb/``).
- The RTL of both levels (``rtl/``), frozen at commit ``657ffbb``, with
  ``TILE_ROWS`` = 8.
- The constraints of both levels in the modes ``func`` and ``shift``
  (``constraints/``).
- The flow from RTL to GDS of both levels: synthesis, scan insertion and
  stitching, floorplan, power grid, placement with spare cells, clock trees,
  routing, the ECO on the routed database, fill, GDS and views (``flow/`` and
  ``tools/``), and the project's own checks.
- The sign-off configuration of both levels with the locked limits
  (``signoff/``), and the run records (``runs/``).

The hand-off views are built files and are not committed. ``make handoff``
builds them in ``build/handoff`` from the finished layouts: the top's GDS, LEF,
gate netlist, SPEF and Liberty at the slow, typical and fast corners, the SDC of
both modes and the scan chain description, the tile's LEF, gate netlist, SPEF and
Liberty at the three corners, and the pin order of both levels. The integration
notes describe each of them.

Main figures
~~~~~~~~~~~~

Every figure comes from the release run of commit ``43f7ff0``: the whole sign-off
runs with the release bars (sign-off), the project's checks (checks) and the cell
count (cells), all recorded in the run record "Release run". The bench figure
comes from the bench run ``workload`` inside sign-off.

=======================================  ==================================  ========
figure                                   value                               run
=======================================  ==================================  ========
result tile interval (at most 2,450)     2,066 cycles                        sign-off
clock                                    889 ps (1.125 GHz)                  sign-off
setup at SS in ``func``, tile / top      +31.8 ps / +16.6 ps                 sign-off
hold at FF in ``func``, tile / top       +10.9 ps / +13.4 ps                 sign-off
setup at SS in ``shift``, tile / top     +1,572.9 ps / +697.7 ps             sign-off
whole flat design, setup / hold          +21.1 ps / +11.9 ps in ``func``,    checks
                                         +691.4 ps / +11.9 ps in ``shift``
clock skew across the hierarchy          99.8 ps (limit 100 ps)              checks
insertion at the tile flops              362.3 ps (limit 595 ps)             checks
port registers from the mean arrival     8.4 ps (limit 30 ps)                sign-off
static IR drop, tile / top               0.32% / 1.41% (estimate)            sign-off
power on the workload at TT              171.8 mW (estimate)                 sign-off
die area, tile / top                     3,741.1 um2 / 85,174.7 um2          sign-off
placed cells of the whole engine         199,675, and 2,190 spare cells      cells
coverage, lines and branches             100% at both levels                 sign-off
mutants caught, all / control, tile      26 of 30 / 17 of 20                 sign-off
mutants caught, all / control, top       28 of 30 / 20 of 20                 sign-off
=======================================  ==================================  ========

Open or not judged
~~~~~~~~~~~~~~~~~~

Nothing stands on the list of open items, and the release bars passed. These
limits of what was judged remain:

- The memories are black boxes with typical timing only, so their paths, the
  power and the drop are estimates, and the GDS holds no layout inside them.
- Sign-off's DRC judges a fifth of the top's windows in each run (175 of 875).
  Eight draws on the same layouts passed (run records "Clean build" and "Release
  run"); together they reached about 375 windows, and the other 500 or so were
  judged by no draw.
  Markers in the rules that stock blocks also break are not judged.
- The kit has no LVS deck: LVS traced metal and vias to the cells' pins and
  extracted no device.
- The clock skew across the hierarchy meets its limit by 0.2 ps.
- Equivalence of the netlists with the RTL was proved with ``scan_en`` = 0 only.
- The four-state simulation cannot show a reset missing from a clock gate's
  enable.
- The surviving mutants of both levels are listed in ``tb/README.rst``.
- The top's M9 grid holds narrow supply shapes (0.040 and 0.050 um wide) that
  the LEF lists as pins; the deck's M9 spacing markers at them are in the rules
  that stock blocks also break.

Rebuilding and checking
~~~~~~~~~~~~~~~~~~~~~~~

The build needs the tools listed in ``tools/README.rst``, OpenROAD and Verilator,
the ASAP7 kit of the installed flow, and the installed sign-off command
``signoff``. From a clone of the release commit::

  make signoff THREADS=4 TOP_THREADS=4 CHECK_THREADS=4 SIGNOFF_THREADS=8
  signoff run signoff/gemm_tile.toml --release -j 8
  signoff run signoff/gemm.toml --release -j 8
  make handoff

``make signoff`` builds both levels from RTL to GDS, runs the whole sign-off of
each level, the project's checks and the cell count, and prints the verdicts.
The two release runs apply the release bars at each level. The thread counts are
pinned so that a rebuild repeats the layouts exactly. In the release run the
first command took 49 minutes of wall time with a peak of 14.3 GB of memory, and
the release runs took 9 and 33 minutes. The test command
of the continuous integration is ``make ci``, which runs the quicker steps named
in the README.

Make targets and CI
-------------------

The make targets of the present tree for the released levels:

===========================  ==============================================================
target                       builds
===========================  ==============================================================
``make bench``               every bench run in Verilator, in ``build/bench``
``make bench-rows``          the bench at ``TILE_ROWS`` = 6 and 7 (outside sign-off)
``make synth``               both levels' netlists
``make tile-place``          the tile through placement, its abstract and picture
``make tile-final``          the tile through routing, ECO and finish, with its GDS and views
``make top-place``           the top through placement
``make top-final``           the top through routing, ECO and finish, with its GDS and views
``make eco-final``           release 1.2: the start check, the change on 1.1's finished top,
                             its GDS, views and pictures, in ``build/gemm_eco``
``make eco-bench``           the bench of release 1.2 on the patched copy of the sources
``make eco-synth``           the netlist synthesized from release 1.2's patched RTL
``make eco-masks``           the masks changed between the GDS of releases 1.1 and 1.2
``make eco-windows``         the DRC windows of the changed wiring and the draws that judged
                             them
``make grade-final``         release 1.3: both levels to GDS with their views and pictures,
                             in ``build/gemm_tile_1200`` and ``build/gemm_1200``
``make grade-checks``        the project's checks on release 1.3's layouts, flat timing at
                             833 ps, the drop-in comparison with release 1.2, the power
                             share and the floorplan checks
``make grade-slvt-report``   SLVT by kind and leakage at SS of releases 1.2 and 1.3
``make release-guards``      releases 1.1 and 1.2 held to their fingerprints and view hashes
``make handoff``             the hand-off views of release 1.2 in ``build/handoff`` and of
                             release 1.3 in ``build/handoff_1.3``
``make ci``                  the CI steps
``make checks``              the project's own checks
``make signoff``             releases 1.1, 1.2 and 1.3 to GDS with the sign-off of all
                             five levels, the checks on the layouts of 1.2 and 1.3, the
                             release guards and the cell counts
                             (``SIGNOFF_OPTIONS=--record`` renews ``runs/signoff.csv``)
``make cell-count``          the placed cells of both levels by kind and of the whole engine
===========================  ==============================================================

``make ci``, which CI runs through ``.ci/run``, has eleven steps: the model's
checks, sign-off's lock, design, bench, coverage and mutants checks at both levels
and on the patched sources of releases 1.2, 1.3 and 1.4, the output traces of
release 1.4 against release 1.2's with the comparison seen failing on a delayed
output, the tile's flow through placement with the proof of its netlist against
the RTL, early sign-off of both placed levels, and the floorplan and scan checks.
It ends with a line that counts the steps that passed and failed. A run of
``.ci/run`` on a clean clone of commit ``7a37211`` passed the nine steps it then
had in 24 minutes, and one on a clean clone of ``096bf00`` passed all eleven in 38
minutes, while a sign-off of ``gemm_lp`` ran beside it.
