Clean build
===========

Both levels were built from a fresh clone of the repository into a new, empty
build folder, with ``make signoff THREADS=4 TOP_THREADS=4 CHECK_THREADS=4
SIGNOFF_THREADS=8 SIGNOFF_OPTIONS=--record``, which runs the tile and the top to
GDS and views, the whole sign-off of each level with ``--record``, the project's
checks and the cell count. The first clean build, of commit ``ab637ae``, failed on
one crossing at the top. After the fix, the second, of commit ``a9ac666``, gave
SIGNOFF PASS at both levels and passed every check. Later commits change
documents only.

Before the clean build, the changes that it judges were made in the working
folders: the outline goals of the locked limits (``signoff run --only
placement,goals`` passed at both levels on the earlier layouts, 3,741.1 um2 and
85,174.7 um2), the spare cells (run record "Spare cells"), the flat timing check in
both modes (run record "Flat timing in both modes"), and the hold buffers, the
row channel and the chain ends (run record "Top hold buffers").

First clean build
-----------------

``make signoff`` on ``ab637ae`` ended after 39 minutes with SIGNOFF PASS for the
tile and SIGNOFF FAIL for the top, and the project's checks passed (5 of 5)::

  FAIL  crossings    4 of 5 items passed, 125 s
        fail synchroniser/u_top_ring.clear_request: u_top_ring.u_status.sticky[1] to
        u_top_ring.u_status.g_status_sync[1].u_sync.meta: stage 1 of 2 (...meta) must
        feed one flip-flop of its own clock and nothing else, and feeds ring_scan_out[2], ...

The tree stage stitches the top's chains again along the clock tree, and it moved
a chain's last flop one place up when that flop was a synchronizer's first stage.
The status synchronizers of the top's ring node stand side by side, so the flop
moved into last place was such a stage too, and the ``ring_clk`` chain ended on
it. The working build of the same commit had the same layout, and the sign-off
checks run there (``slack``, ``clocks``, ``electrical``, ``structure``,
``placement``) do not look at crossings. The stage now puts the last flop that is
no synchronizer stage at the end of each chain, and fails when a restitched chain
ends on one. Run on the tree database of the failed build, the new test gave::

  the chain from ring_scan_in[2] ends on the synchronizer stage u_top_ring.u_status.g_status_sync\[1\].u_sync.meta$_DFF_P_

After the fix the top was rebuilt in the working folder and ``signoff run --only
crossings`` passed (5 of 5).

Second clean build
------------------

``make signoff`` on ``a9ac666`` took 46 minutes 24 seconds of wall time, with a peak
of 14.6 GB. Two of the DRC draws below ran beside it on six cores from its
thirteenth minute, so the time without them is somewhat shorter. Both levels gave
SIGNOFF PASS, the tile with 27 checks passed and the top with 29, with no open
item, and the record of 14 figures at each level was written to
``runs/signoff.csv``::

  SIGNOFF PASS gemm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gemm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  checks: 5 passed, 0 failed

The layouts, netlists, GDS and views of this build are the same files, byte for
byte, as those of the working folder built at the same commit (top DEF, netlist
and GDS, tile DEF, the tile's fast view and the top's synthesized netlist were
compared), so no stage depended on a stale input, an order or a date.

=========================================  =====================  =====================
figure                                     ``gemm_tile``          ``gemm``
=========================================  =====================  =====================
func setup, SS / TT / FF                   +31.8 / +195.2 /       +16.6 / +138.9 /
                                           +245.2 ps              +202.3 ps
func hold, SS / TT / FF                    +34.0 / +19.2 /        +38.3 / +23.6 /
                                           +10.9 ps               +13.4 ps
shift setup, SS / TT / FF                  +1,572.9 / +1,705.7 /  +697.7 / +764.3 /
                                           +1,779.6 ps            +798.3 ps
shift hold, SS / TT / FF                   as func                as func
static drop, VDD / VSS (estimate)          0.32% / 0.30%          1.24% / 1.41%
mean clock arrival, ``clk`` at SS          158.7 ps               340.0 ps
clock skew / port skew at SS               11.9 / 7.3 ps          27.1 / 8.4 ps
power on the workload at TT (estimate)     6.76 mW                171.8 mW
coverage, lines and branches               100% / 100%            100% / 100%
mutants caught, all / control              26 of 30 / 17 of 20    28 of 30 / 20 of 20
placed cells (sign-off, with spares)       17,229                 64,033
cell area / utilization                    2,582 um2 / 72.3%      9,781 um2 / 62.9%
die area (goal)                            3,741.1 um2 (3,742)    85,174.7 um2 (85,175)
DRC windows judged                         36 of 45               175 of 875
=========================================  =====================  =====================

The project's checks on the same layouts: four-state simulation PASS, SLVT share
0.0% at the tile and 2.8% at the top, pin offset 0 over 1,242 nets, scan shift
through all 5 chains of the tile and all 15 chains of the top (37,051 flops), and
flat timing PASS::

  flat_timing: func  whole design setup     21.1 ps (SS), scan_in[1] to u_tile_0_0/g_row[0].g_col[2].u_cell.product[2]$_DFF_P_/SI
  flat_timing: func  whole design hold      11.9 ps (FF), u_tile_1_0/b_data[19]$_DFF_P_/QN to u_tile_1_0/a_first$_DFF_P_/SI
  flat_timing: shift whole design setup    691.4 ps (SS), u_tile_1_0/u_ring.enable_bit$_DFFE_PP_/QN to ...
  flat_timing: shift whole design hold      11.9 ps (FF), u_tile_1_0/b_data[19]$_DFF_P_/QN to u_tile_1_0/a_first$_DFF_P_/SI
  flat_timing: clk sinks found 36615, read 36615
  flat_timing: clk skew 99.8 ps over 36615 sinks (limit 100), insertion 362.3 ps at 22512 tile flops (limit 595)
  flat_timing: PASS worst seam setup 123.5 ps at SS, hold 37.1 ps at FF, skew 99.8 ps, tile insertion 362.3 ps

The skew across the hierarchy meets its limit by 0.2 ps. The check counts the
memories' clock pins, which the tree stage clocks ahead of their registers by
design, and the fence over the row channel and the restitched chains moved the
figure from 82.9 ps (commit ``a08266d``) to 96.6 ps and then to 99.8 ps. Any
further change to the top's clock tree must be judged against this margin.

Cells
-----

``make cell-count`` counts the placed cells of each level without fill, tap, decap
and spare cells:

==============================  ========  ========  ===============
cells                           tile      top       engine, with
                                                    eight tiles
==============================  ========  ========  ===============
synthesized logic               14,721    45,238    163,006
tie cells                       1         652       660
port buffers                    436       555       4,043
scan chain ends                 5         3         43
clock tree                      109       766       1,638
timing and slew repair          588       13,769    18,473
hold buffers                    1,189     2,300     11,812
placed cells                    17,049    63,283    199,675
spare cells                     180       750       2,190
==============================  ========  ========  ===============

The whole engine has 199,675 placed cells, against the estimate of about 208,000.
Sign-off's ``placed_cells`` counts the spare cells too (17,229 and 64,033). Its
figure for all levels, 164,213, is the synthesized logic of the top and of eight
tiles with buffers and tie cells left out (``logic_cells``, 45,229 + 8 x 14,873);
before the spare cells it read 164,381, since the top is synthesized against the
tile's timing view, which the spare cells changed. The earlier sum 64,985 + 8 x
16,794 = 199,337 was the placed count of the build of ``a08266d``. The
specification's section Size now gives the measured sizes as the planned size of
each level.

DRC draws
---------

The deck judges a fifth of the top's windows in each draw. The whole run drew
175 of the 875 windows. Four more draws ran on the same GDS with ``signoff run
signoff/gemm.toml --only drc --seed N``, each with its own out folder:

=======  =================================  ========
seed     result                             windows
=======  =================================  ========
default  PASS, 0 violations (whole run)     175
3        PASS, 0 violations                 175
4        PASS, 0 violations                 175
5        PASS, 0 violations                 175
6        PASS, 0 violations                 175
=======  =================================  ========

Seeds 3 and 4 ran with three threads each beside the whole sign-off (57 minutes
each), seeds 5 and 6 with four threads each after it (42 minutes each). In every
draw the deck also left markers of the rules that stock blocks break too
(120,755 to 123,412) unjudged, as the whole run did (122,133).

The command does not print which windows it drew. Placing each window by the
centre of its drawn shapes on a grid of 35 x 25 windows shows that the draws
overlap: the five draws on this GDS reached about 323 different windows of 875,
and the other 550 or so were judged by no draw. That count comes from this
placement of the windows, not from the command, and is only a close estimate.
The two draws on the earlier layouts (seeds 1 and 2, run record "Top sign-off")
judged a different GDS.

Findings of the review of the landed work
-----------------------------------------

=====  =========================================================  =============================================
item   result                                                     run or test
=====  =========================================================  =============================================
a      the flat check counts the clock sinks read against those   run record "Flat timing in both modes", its
       found and fails on any difference (36,615 of 36,615        failing run on a tile netlist with an
       here); it failed on a tile netlist with an inverted        inverted clock leaf; this build
       clock leaf
b      seams timed in ``func`` and ``shift``, setup at SS and     run record "Flat timing in both modes"; this
       hold at FF; worst of the whole flat design +21.1 / +11.9   build's flat check
       ps in ``func`` and +691.4 / +11.9 ps in ``shift``; the
       only negative flat path found came from the check itself
c      199,675 placed cells for the whole engine, counted alike   ``make cell-count``, section Cells above
       at both levels; sign-off's 164,213 is synthesized logic
d      hold buffers by class, the chain order and the memory      run record "Top hold buffers"
       clock lines mended: 2,289 to 1,006 after the tree and
       4,810 to 2,300 in the finished top
e      four more DRC draws, seeds 3 to 6                          section DRC draws above
=====  =========================================================  =============================================

Not checked
-----------

The memories have typical timing, power and layout views only, so their paths,
the power and the drop are estimates. DRC judges the windows listed above and no
others. The hand-off views were built from this build with ``make handoff`` and
were not judged by any check beyond those that sign-off makes on the layouts.
