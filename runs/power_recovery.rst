Power recovery of release 1.4
=============================

Release 1.4 is release 1.2's function at 889 ps under release 1.2's constraints,
laid out anew in release 1.2's slot with REVISION 0x0104. Its eight tiles and the
top's own logic must draw at most 64.405 mW on the bench's sustained workload at
TT, against release 1.2's 71.561 mW, while each tile stays at or under 6.762 mW and
the top's own logic at or under 17.465 mW. This record follows the levers from the
breakdown (run record "Power breakdown of release 1.2") to the layouts that were
signed off. Every power figure is sign-off's power check on the bench's workload,
from ``signoff run ... --only power`` on a trial layout or from a whole sign-off
run, and the memories' figures rest on their typical views.

Trials
------

Each trial was built by ``make`` with the release 1.4 settings named, in a folder
of its own under ``build/``, and judged by sign-off's power check and the flow's
timing. Slacks are the flow's at the end of the routed repair (setup at SS, hold
at FF).

Tile, release 1.0's netlist in release 1.0's outline:

=====  ==========================================================  =======  ===============
trial  change against release 1.2's flow                           a tile   setup / hold
                                                                   (mW)     (ps)
=====  ==========================================================  =======  ===============
a      tree of LVT BUFx4, BUFx6f and BUFx8 with a BUFx12f root     6.721    +22.8 / +10.0
b      tree of LVT BUFx3, BUFx4 and BUFx6f with a BUFx8 root       6.727    +22.6 / +11.4
c      released tree, ``repair_timing -recover_power 100`` after   6.786    +25.3 / +11.0
       the routed repair, then hold repaired again
d      trial a with trial c's power recovery                       6.742    +22.6 / +11.4
e      trial a, power priced at 1% of area                         6.753    +18.1 / +11.8
f      trial a, power priced at 3% of area                         6.647    +23.3 / +11.3
g      trial a, power priced at 6% of area                         6.661    +14.9 / +10.6
h      trial a, power priced at 10% of area                        6.633    +21.1 / +12.4
v      released tree, power at 10%, scan input hold trim,          6.768    +20.0 / +13.8
       threshold swaps
=====  ==========================================================  =======  ===============

The tree's buffer sizes alone moved the tile by 0.6%, since two thirds of the
tree's power is switching on its nets. ``repair_timing -recover_power`` changed no
cell at any percentage with 21 to 25 ps of setup slack in hand (also tried alone on
the routed tile, where it reported no move), and the hold repair that followed it
added 181 buffers, so trials c and d drew more. Pricing power in placement lines
the registers up by their clock (set_opt_config ``-area_per_power``), and from 3% on
it took 1.7 to 1.9% off the tile, but only with the smaller tree: with the released
tree the same price gave 6.768 mW (trial v).

Top, release 1.2's constraints:

=====  ===========================================================  =========  ==========
trial  change                                                       own logic  tile under
                                                                    (mW)       it
=====  ===========================================================  =========  ==========
a      clock gates from synthesis on the RTL's enables (160 gates   12.386     a
       for 6,005 bits), tree as tile trial a
r      trial a with the operand word held between transfers (168    11.133     a
       gates for 6,517 bits)
s      trial r, power priced at 3%, scan inputs on M5 and M6        11.080     f
=====  ===========================================================  =========  ==========

Synthesis gates the registers that load without a change: 41 groups of 3,069
registers had an enable and no gate in release 1.2 (run record "Power breakdown of
release 1.2", section Registers and clock gates). The gates took 45,332 synthesized
cells to 36,271, since every hold multiplexer goes, and 5.1 mW off the own logic.
The remaining registers clocked in every cycle were then 1,029, of which the load
unit's port register and raw write register were 512 (0.913 mW), loaded in every
cycle though a word is accepted in 21.5% of them. The RTL patch
``lp/rtl/10_operand_hold.patch`` holds both between transfers, and synthesis gates
them with the same rule. It took 1.25 mW off the own logic.

Scan inputs into tile column 0
------------------------------

Release 1.2's top met +4.2 ps on the scan inputs into tile column 0 on their
445 ps in ``func``. ``make lp-scan-class`` times each scan input port on each saved
stage of the top at SS, with ideal clocks before the tree and estimated wires
before extraction. The class went short as soon as other levers moved the
placement:

========================  =========  =========  ==========  ==========  ========
layout                    placement  tree       global      routed      finished
                                                route       repair
========================  =========  =========  ==========  ==========  ========
trial a                   +49.7      +10.4      +8.7        +6.5        +6.5
trial r (RTL patch)                                                     -8.2
trial s (M5 and M6)                                                     -3.5
release 1.4 (lp-1)        +45.7      +45.4      +20.6       +18.0       +18.0
lp-2 (tiles re-aimed)     +45.7      +45.4      +20.6       +16.3       +16.3
========================  =========  =========  ==========  ==========  ========

The worst path of trial r runs from ``scan_in[2]`` on the west edge through ten
buffers (190 ps) to tile (0, 0), whose setup at its ``scan_in[2]`` pin was 85 ps. In
the tile each scan input passes its port buffer and four or five hold buffers
before the chain's first register, because the tile's scan inputs take -27 ps as
their minimum delay for the hop from a neighbouring tile; at FF they met hold by
15 to 25 ps. In column 0 the top's own 195 um of wire already gives that hold, but
the tile is one layout for all eight places. Two causes were taken:

- the buffer chain: the eight nets are routed on M5 and M6 (``set_net_routing``),
  which took the wire of trial s to 169 ps,
- the first register: after the tile's routed repair, each hold buffer between a
  scan input and its chain's first register goes where that register keeps 5 ps of
  hold at FF, which removed one buffer (about 25 ps at SS) from scan inputs 0 and
  2; with 2.5 ps, as the flow timed it, scan inputs 1 and 3 lost one too, but
  sign-off then read -0.3 ps of hold at scan input 1 in the tile.

Release 1.2's tree lands the clocks of tile column 0 8 ps later than the other
tiles for this class. Aimed at the mean with the others, the untrimmed scan inputs
1 and 3 missed by up to 9.7 ps, so release 1.4 keeps the 8 ps. In lp-1 the class
meets by +18.0 ps at the finished top in the flow's timing (``scan_in[3]``), by
+15.3 ps in sign-off's timing of ``gemm_lp``, where it is the top's worst setup
path, and the whole flat design by +13.3 ps in ``func`` on the same path. In lp-2,
whose ECO stage lands tile (0, 0) at its 8 ps instead of about 2 ps after the mean,
the same path meets by +28.5 ps in sign-off's timing and +16.1 ps in the flat
timing.

Power by part
-------------

On the bench's workload at TT, from the whole sign-off runs of release 1.2 and of
lp-1 (the own logic and the memories from the top's instance file):

==================================  ===========  ==========  ============
part                                release 1.2  lp-1        change
==================================  ===========  ==========  ============
a tile                              6.762 mW     6.619 mW    -2.1%
eight tiles                         54.096 mW    52.950 mW   -1.146 mW
the top's own logic                 17.465 mW    11.020 mW   -36.9%
tiles and own logic together        71.561 mW    63.970 mW   -10.6%
(limit 64.405 mW in release 1.4)
the memories (reported)             100.515 mW   100.511 mW  -0.004 mW
the engine (limit 164.92 mW)        172.075 mW   164.48 mW   -4.4%
==================================  ===========  ==========  ============

The logic meets its limit by 0.435 mW and the engine by 0.44 mW, on estimates.
Of the 7.591 mW saved, the clock gates from synthesis gave 5.08 mW of the top's
own logic in trial a, the operand hold 1.25 mW more in trial r, the top's price
of power and the other layout changes 0.11 mW more, and the tile's price of power,
tree and swaps 0.143 mW a tile, 1.146 mW for eight.

Power by class
--------------

The top's own logic by class, from ``flow/power_breakdown.py`` on release 1.2's and
lp-1's sign-off folders (the tile's table is in the same script's output):

==================  ============  ===========  =========  ========  ======
class               cells before  cells after  mW before  mW after  change
==================  ============  ===========  =========  ========  ======
clock tree buffers  534           1,796        4.357      3.144     -1.213
clock gates         14            182          0.013      0.065     +0.052
registers           14,139        14,139       8.730      4.333     -4.397
repair buffers      17,634        15,167       2.907      2.251     -0.655
hold buffers        2,945         3,353        0.401      0.479     +0.079
synthesized logic   30,057        21,573       1.057      0.746     -0.311
own logic                                      17.465     11.020    -6.445
==================  ============  ===========  =========  ========  ======

In the tile the clock tree fell from 1.093 to 1.014 mW, the registers from 2.977
to 2.959 mW, the repair buffers from 0.499 to 0.478 mW and the hold buffers from
0.117 to 0.100 mW, 6.762 to 6.619 mW in all. The registers' power at the top
halved, since 6,517 bits now sit behind clock gates, and the tree's power fell
although it has three times the buffers, as its gated branches stop with them.

Clock tree and the skew split
-----------------------------

The project's flat timing check judges the skew of ``clk`` across the hierarchy
(at most 90 ps), the memory clocks 55 to 65 ps before the flop mean and the latest
flop at most 25 ps after it. With the clock gates from synthesis every trial top
missed that split:

=========================================================  ======  ======  ==========
top                                                        skew    latest  memory
                                                           (ps)    flop    clocks out
                                                                   (ps)    of window
=========================================================  ======  ======  ==========
trial a: smaller tree, column 0 at +8 ps                   107.7   +40.7   11
lp-1: as trial a, power priced, scan input trim to 5 ps    95.9    +30.8   1
released tree in the tile and the top (trial v)            94.3    +21.7   2
released tree at the top only, column 0 at the mean        97.1    +32.9   0
smaller tree, column 0 at the mean, trim to 2.5 ps         92.6    +27.3   4
as above with ``repair_clock_tree -max_skew 20`` after     96.6    +29.4   9
the tree
as above with ``-max_skew 15``, or with                    92.6    +27.3   4
``-clone_clock_gates``
lp-2: lp-1 with the tile feeds and memory clocks aimed     79.6    +17.2   0
again on the routed wires
=========================================================  ======  ======  ==========

Release 1.2's top met 77.3 ps with the latest flop at +14.0 ps. In lp-1 the latest
flops are those of tile (1, 0), which the 8 ps of column 0 put 30.8 ps after the
mean; with column 0 at the mean the tiles spread over 20 ps only, but the top's own
flops then reach +27.3 ps, and the scan inputs into column 0 miss. The gates from
synthesis (822 tree buffers in trial a's top) hang on groups whose registers spread
up to 140 um, and the top's own flops spread over 43 to 50 ps (release 1.2: 27 ps).
The memory clocks are aimed at the tree stage and their drivers resized on the
extracted wires, and in these layouts one to four of them stay up to 2.5 ps
outside the window. The tree builder's own options changed nothing, and its repair
of the tree made the split worse.

The cause lay below the tree builder. The tree stage aims each tile's clock feed
on estimated wires, and the finished top of lp-1 had its tile clock pins 9 to 35
ps earlier than the tree stage's log gave, by a different amount for each tile:
the late arrival at SS of the tiles' flops, by tile, read in the flat timing of
both netlists with their extraction by a short script that is not kept:

==========  ==============  ==============
tile        lp-1 mean (ps)  lp-2 mean (ps)
==========  ==============  ==============
(0, 0)      492.4           505.1
(0, 1)      485.6           499.3
(0, 2)      487.1           496.7
(0, 3)      488.1           498.0
(1, 0)      516.6           510.0
(1, 1)      489.1           501.7
(1, 2)      471.1           499.5
(1, 3)      472.2           496.7
spread      45.5            13.3
==========  ==============  ==============

In lp-1 tile (1, 0) lay 25 ps after the others of its row and tiles (1, 2) and
(1, 3) 18 ps before, so the tiles' flops spread over 52 ps, against 20 ps in
release 1.2. Each tile's flops spread over 13 ps only. The top's timer on its own
extraction gave the same tile pin arrivals within 1 ps, so the ECO stage, which
times the routed wires, can aim them. In lp-2 the ECO stage of the top
(``flow/lp/tile_feeds.tcl``, set into the copy of the stage script by
``flow/lp.mk``) aims each tile's flops at the flop mean, those of column 0 8 ps
later as the tree stage does, in three rounds as the tiles move the mean: a tile
more than 3 ps off has the delay buffer ahead of its feed resized, one inserted
when it is early and has none, or, where no delay buffer lands it nearer, its feed
resized. The memory clocks are then aimed at the resulting mean as before, with
every buffer from BUFx2 to BUFx16f in RVT and LVT in place of the tree stage's
eleven sizes. In lp-2 the ECO stage changed 16 feeds and delay buffers and 12
memory clock drivers, and the flat timing check passed: 79.6 ps of skew, the latest
flop 17.2 ps after the mean (tile (1, 0)), memory clocks 57.9 to 62.3 ps before it,
whole-design setup +16.1 ps and hold +8.0 ps in ``func``, insertion 515.9 ps. The
scan inputs into tile column 0 meet by +16.3 ps at the finished top in the flow's
timing (``make lp-scan-class``). Only the ECO stage and those after it ran again
for lp-2; the stages before it are lp-1's, whose scripts did not change.

Hold, repair and leakage
------------------------

Cells by kind, from ``flow/grade_slvt.py`` and ``flow/cell_count.py`` on the
finished layouts of release 1.2 and lp-2 (lp-1's tile; lp-1's top had 1,796 tree
buffers, 3,353 hold buffers and 56,866 placed cells):

=======================  ========  ========  ========  ========
cells                    tile 1.2  tile 1.4  top 1.2   top 1.4
=======================  ========  ========  ========  ========
synthesized logic        14,721    14,530    44,210    35,894
clock tree               109       165       534       1,798
timing and slew repair   588       916       17,088    14,616
hold buffers             1,189     904       2,945     3,454
placed cells             17,049    16,951    65,979    56,969
=======================  ========  ========  ========  ========

The tile lost 285 hold buffers to the price of power and the two trimmed scan
inputs, and its LVT cells with slack took RVT: 1,545 were swapped and 602 taken
back to keep 15 ps of setup in the flow, 943 in all. The top's repair cells fell
by 2,472 with the smaller netlist, but its hold buffers rose by 408 in lp-1, and
by 101 more in lp-2, whose ECO stage moved the tile clocks. Their causes
as named in the breakdown (the operand inputs' port registers clocked apart from
the reference register at FF, and the route stage's padding) were not taken: the
operand inputs' registers now sit behind clock gates, and a change of their
clocking would have moved the skew split, which failed until lp-2. The engine's
placed cells fell from 202,371 to 192,577 (lp-2).

Leakage at SS, 0.63 V, 100 C, summed from the kit's Liberty files over the placed
cells: the tile 87.37 uW (release 1.2: 93.31 uW), the top's own cells 342.86 uW
in lp-2 and 343.49 uW in lp-1 (414.64 uW); SLVT is 0.0% of the tile's cells and 1.9% of the top's. The tile's
leakage was 95.79 uW before the threshold swaps, over release 1.2's.

Sign-off of lp-1, both runs whole and with ``--record``: ``gemm_tile_lp`` SIGNOFF
PASS (28 passed), setup +23.7 ps at SS, hold +5.7 ps at FF, IR drop 0.31%, 6.6187
mW; ``gemm_lp`` SIGNOFF PASS (30 passed), setup +15.3 ps at SS and hold +13.3 ps
at FF in ``func``, +681.7 ps setup in ``shift``, IR drop 1.42%, port registers
12.0 ps from the mean, 164.48 mW, mutants 28 of 30 and all six faults caught (the
four REVISION faults and both holds forced low, caught by the ``ring`` and
``workload`` runs). A first whole run of ``gemm_lp`` on the same layout failed its
faults check only because the disk filled during it; the run above followed once
the trial folders were removed. ``make lp-checks`` in lp-1: four-state, SLVT share,
pin offset, scan shift, drop-in, floorplan, the trace comparison (12 of 12 runs)
and the holds forced high pass, the own logic's share (11.020 mW) and the logic
(63.969 mW) pass, and the flat timing check fails on the skew split.

Sign-off of lp-2 came from a fresh clone of commit ``4902261`` with an empty build
folder (run record "Release run", section Release 1.4, trial run), whose layouts
of both levels equal the working build's lp-2 byte for byte. ``gemm_tile_lp``:
SIGNOFF PASS (28 passed) in ``make signoff``, the same layout as lp-1's, and
``signoff run --release`` SIGNOFF PASS (29 passed). ``gemm_lp``: ``make signoff``'s
run was killed by the kernel for want of memory, and the run again by hand in the
same folder with ``--record`` gave SIGNOFF PASS (30 passed): setup +28.5 ps at SS
and hold +13.3 ps at FF in ``func``, +681.7 ps setup in ``shift``, IR drop 1.42%,
port registers 14.6 ps from the mean, 164.478 mW, mutants 28 of 30, all six faults
caught, DRC 0 violations in the default draw. ``make lp-checks`` then passed every
check in that build: the flat timing (skew 79.6 ps, latest flop +17.2 ps, memory
clocks 57.9 to 62.3 ps before the mean, whole design +16.1 ps setup and +8.0 ps
hold in ``func``, worst seam +79.7 / +25.3 ps), the own logic's share (11.018 mW),
the logic (63.967 mW against 64.405 mW), drop-in, trace comparison, forced-high
holds, four-state, SLVT, pin offset and scan shift.

What failed
-----------

- The clock tree's buffer sizes gave 0.6% of the tile alone, and with the released
  tree the price of power gave nothing (trial v).
- ``repair_timing -recover_power`` moved no cell at any percentage.
- Evening out the top's tree after it was built, a tighter ``-max_skew`` and
  copies of the clock gates did not bring the skew split back; aiming the tile
  feeds again on the routed wires did (section Clock tree and the skew split).
- Trimming the tile's scan input hold buffers to 2.5 ps, as the flow timed them,
  gave -0.3 ps of hold in sign-off; 5 ps stands.

Open
----

- The hold buffers of the operand inputs and of the route stage were not taken at
  their causes, and the top's hold buffers rose (2,945 in release 1.2, 3,454 in
  lp-2).
- ``make signoff`` of all seven levels ran once from a fresh clone, at
  ``4902261``, and ended in 2 hours 32 minutes with the sign-offs of ``gemm`` and
  ``gemm_lp`` killed for want of memory; the run with the sign-offs taking turns
  (``d2f5361``) has not been made, so its wall time is not known and no release run
  was made. ``signoff run --release`` passed ``gemm_tile_lp`` (29 checks) and
  ``gemm_lp`` (31) with nothing open in that build (run record "Release run").
- The memories have typical views only, so every power figure is an estimate.

Commands
--------

The trials were built with the settings of ``flow/lp.mk`` on the command line,
each with its own ``LP_TILE`` and ``LP_TOP`` under ``build/``, and judged with
``signoff run`` on a copy of the level's configuration that named the trial's
files, ``--only power`` and an ``--out`` of its own. lp-1 is ``make lp-final``,
then ``signoff run signoff/gemm_tile_lp.toml --record`` and ``signoff run
signoff/gemm_lp.toml --record``, the checks of ``make lp-checks`` and
``python3 flow/power_breakdown.py`` on release 1.2's and lp-1's sign-off folders.
lp-2 is ``make lp-final`` after commit ``4902261`` in the same build, with the
files of the tile and the top's routed database given to make with ``-o``, so that
only the top's ECO stage and those after it ran again; its sign-off figures come
from the fresh-clone build of the same commit.
