Release 1.2 at 833 ps
=====================

The 1.2 GHz grade closes release 1.2's function at 833 ps. Before any change,
release 1.2's finished layouts were timed at that period to find which paths miss
and which lever each needs. The tile is release 1.0's finished tile and the top is
release 1.2's metal-only change, both from the working build. Nothing was built or
changed for this record.

``make grade-start-timing`` (commit 1a3fcd6) made the per-level figures. It
times each level alone in the layout tool, from its DEF and its extraction
(``6_final.spef``), the top with the tile's slow and fast Liberty views, and each
corner in a session of its own. The grade's constraints are those of commit
9b434f6, in which the scan inputs and the scan outputs of the top take 355 ps in
``func``. The top is also timed with release 1.2's own constraints at 833 ps, a
copy of them in the build folder in which every 889 (the period and the three
bounds of one period) reads 833, so that its scan ports keep 445 ps. The same
script was run by hand with release 1.2's constraints at 889 ps for the first
column below. The flat timing check linked both netlists of release 1.2 with the
grade's constraints, period and limits (``make check-flat_timing-1200`` with
``FLAT_1200_TOP=build/gemm_eco`` and ``FLAT_1200_TILE=build/gemm_tile``), once
more with the copy at 445 ps, and once with its defaults.

Classes
-------

Setup at SS, in ps. The column at 889 ps is the same timer on the same layout
with release 1.2's constraints. Every register-to-register path loses exactly
56 ps, and so do the port paths, since the port budgets stay in ns.

.. list-table::
   :header-rows: 1

   * - class (endpoints below 0 at 833 ps)
     - at 889 ps
     - at 833 ps
     - planned at 833 ps
     - first lever
   * - tile multiplier, ``b_data`` and ``a_data`` into ``product`` (76)
     - +25.3
     - -30.7
     - about -24
     - SLVT on the multiplier's last levels and its early wide nets, then sizing
   * - tile accumulate loop, ``product_first`` and ``product`` into ``sum`` (110)
     - +29.8
     - -26.2
     - about -24
     - SLVT on the carry chain, then sizing of the select
   * - top, ``res_tready`` into the rounder (225)
     - +18.6 (flat +13.2)
     - -37.4 (flat -42.8)
     - about -43 (flat)
     - a buffer tree by plan, or a registered ready with a two-entry skid buffer
   * - top scan inputs in ``func`` at 445 ps (7)
     - +6.2
     - -49.8
     - about -52
     - the budget
   * - top scan inputs in ``func`` at 355 ps (0)
     -
     - +40.2
     -
     - none
   * - top scan outputs in ``func`` at 445 ps (1)
     - +33.8
     - -22.2
     - not estimated
     - the budget
   * - top scan outputs in ``func`` at 355 ps (0)
     -
     - +67.8
     -
     - none
   * - seams, flat, worst
     - +166.3
     - +110.3
     - about +110
     - none

The tile meets +25.3 ps at 889 ps in this timer, where sign-off read +31.8 ps on
release 1.2 (run record "Release run"). The top reads +6.2 ps here against
sign-off's +4.2 ps. The tile's figures at 833 ps are therefore about 6 ps worse
than the plan's, which were derived from sign-off's. Sign-off itself was not run
at 833 ps.

Tile
----

The tile misses at 186 endpoints, with a total of -2,118.1 ps. Both classes are
logic depth in LVT cells with almost no wire. The multiplier's worst path runs
from a B stage register through 21 cells (710.7 ps of cells, 6.6 ps of wire). The
largest fanout on each of these paths is 16 to 64, on the early levels after the
stage register (the repair buffer ``rebuffer682`` drives 22 on the worst). The
launch register hangs on the ungated tree and the capture register behind the
row's clock gate, which costs the path about 17 ps after pessimism removal. In
the report lines below, columns of the summary are labelled and names shortened::

  -30.7  21  710.7  6.6  launch 172.5  capture 145.8  0/21/0  b_data[3] -> g_row[7].g_col[0].u_cell.product[14]
    9.6  961.5   clock reconvergence pessimism
  -32.5  929.0   library setup time

The accumulate loop's worst path starts at ``product_first``, which drives 33
loads through one INVx3 (55.7 ps), and runs through the select into the 32-bit
adder, whose ripple chain of ten FAx1 carries takes about 40 ps a stage. The
loop from ``sum`` back to ``sum`` alone is at -9.1 ps::

  -26.2  19  721.8  3.8  launch 176.5  capture 145.8  3/16/0  product_first -> g_row[4].g_col[0].u_cell.sum[21]
     33   23.1   55.7  307.4 ^ _22539_/Y (INVx3_ASAP7_75t_L)

The tile has no SLVT cell today. SLVT on these paths is the first lever, and
sizing of their wide nets and of the ``product_first`` fan-out the second.

Top
---

With the grade's constraints the top misses at 225 endpoints (-1,932.2 ps), all
of them behind ``res_tready``: 124 result registers, 100 entries of the result
buffer and one count bit. The port reaches 1,559 register inputs. Its path takes
the 355 ps budget, an input buffer and a hold buffer (29.6 ps), the ready logic,
four buffers of the repair tree (130.9 ps) and an RVT OA332 and AO332 output
select (136.6 ps). Seven to ten of its twelve or thirteen stages are SLVT
already::

  -37.4  12  390.9  7.8  start 773.4  capture 348.6  4/1/7  res_tready -> u_rounder.res_tdata[185]
     1    1.0   12.8   29.6  821.2 v hold27687/Y (BUFx2_ASAP7_75t_R)
    24   14.6   56.5   45.9 1018.9 ^ rebuffer11312/Y (BUFx3_ASAP7_75t_SL)

The flat figure of the same path is 5.4 ps worse (-42.8 ps), because the flat mean
clock arrival, from which the port delay counts, takes in the tile flops too. A
buffer tree planned for the fan-out, or a registered ready with a two-entry skid
buffer that takes the port off these 1,559 inputs, is needed. SLVT alone does not
close it (below).

With release 1.2's 445 ps on the scan ports, the scan inputs are the worst class
at -49.8 ps (``scan_in[2]`` into tile (0, 0), seven SLVT cells, 126.9 ps of cells
and 14.3 ps of wire), and ``scan_out[10]`` misses by 22.2 ps behind eight SLVT
repeaters from splitter lane A's last chain register. Neither class has a cell
lever left. The grade's 355 ps budget gains exactly 90.0 ps on each, and both
classes meet (+40.2 and +67.8 ps).

Flat timing
-----------

The flat check on release 1.2's views with the grade's settings passes, since it
judges the seams, the skew and the insertion, and reports the whole design
without judging it::

  flat_timing: func  constraints constraints/gemm_1200_func.sdc, clk period 833 ps (expected 833)
  flat_timing: func  whole design setup    -42.8 ps (SS), res_tready to u_rounder.res_tdata[185]$_DFFE_PP_/D
  flat_timing: func  whole design hold      11.9 ps (FF), u_tile_0_1/b_data[19]$_DFF_P_/QN to u_tile_0_1/a_first$_DFF_P_/SI
  flat_timing: shift whole design setup    626.3 ps (SS), u_top_ring.parity_test_bit$_DFFE_PP_/QN to u_top_ring.u_parity_test_sync.meta$_DFF_P_/D
  flat_timing: PASS worst seam setup 110.3 ps at SS, hold 39.6 ps at FF, skew 77.3 ps, tile insertion 437.0 ps

=============================  ====================  ====================  ====================
flat figure                    889 ps, release 1.2   833 ps, 445 ps scan   833 ps, grade
=============================  ====================  ====================  ====================
whole design setup, func       0.0                   -56.0 (``scan_in``)   -42.8
functional paths setup, func   +13.2                 -42.8                 -42.8
whole design hold, func        +11.9                 +11.9                 +11.9
whole design setup, shift      +682.3                +626.3                +626.3
whole design hold, shift       +11.9                 +11.9                 +11.9
worst seam setup / hold        +166.3 / +39.6        +110.3 / +39.6        +110.3 / +39.6
hold into the memory inputs    +22.4                 +22.4                 +22.4
skew / tile insertion          77.3 / 437.0          77.3 / 437.0          77.3 / 437.0
=============================  ====================  ====================  ====================

Hold
----

Hold at FF does not depend on the period. The worst hold is +11.7 ps in the tile
(``ring_in_data[12]`` into the ring node), +12.8 ps in the top (a scan hop in
splitter lane B) and +11.9 ps flat, in ``func`` and ``shift`` alike. SLVT is
faster at FF as well, so hold is read again after every swap.

SLVT estimate
-------------

A script in the layout tool, not kept, swapped every cell on the worst path of
each failing endpoint to SLVT, with the same extraction and no placement, until
setup met or no cell was left, and then timed hold at FF with the same swaps in a
session of its own. These are estimates, since the layout was not changed:

=========================  ============  =============  ==========================  ===========
level                      cells         SLVT share     worst setup at SS after      hold at FF
=========================  ============  =============  ==========================  ===========
tile                       1,812         0 to 10.5%     +5.5 ps                     +11.7 ps
top (grade's constraints)  423           2.9 to 3.6%    +3.7 ps, ``res_tready`` to   +12.8 ps
                                                        ``beats_held[2]``
=========================  ============  =============  ==========================  ===========

The tile closes on SLVT within a third of its cap. The top's ``res_tready`` paths
reach only +3.7 ps at the top, which is about -1.7 ps flat, so the fan-out lever is
needed there.

The check on other settings
---------------------------

``flow/checks/flat_timing.tcl`` now reads its constraints, the period of ``clk``
in ``func`` and its limits from the environment, with release 1.1's and 1.2's as
defaults. On release 1.2's views with the defaults, its output equalled that of
commit 9b9f3ec on the same build in every line but its time and one new line that
names the constraints and the period (PASS, worst seam setup +166.3 ps, hold
+39.6 ps, functional setup +13.2 ps). The run in ``build/checks_eco`` could not be
compared, since it had stopped at the start-time fault fixed in 9b9f3ec. Bad
inputs fail it:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the grade's views, not built yet
     - ``FAIL, TOP_NETLIST (build/gemm_1200/6_final.v) cannot be read``
   * - tile extraction missing, release defaults
     - ``FAIL, TILE_SPEF (...) cannot be read``
   * - functional constraints missing
     - ``FAIL, the constraints of func (...) cannot be read``
   * - ``FLAT_PERIOD=833`` with the 889 ps constraints
     - ``FAIL, the constraints of func give clk a period other than 833 ps``
   * - ``FLAT_SKEW_LIMIT=ninety``
     - ``FAIL, setting 'ninety' is not a number``

Not run
-------

Sign-off was not run at 833 ps, and no figure here comes from its extraction. The
typical corner, power and leakage, and the SLVT estimate's effect on slew and
capacitance limits were not read. ``make check-flat_timing-1200`` has not yet run
on the grade's own views, which do not exist yet.
