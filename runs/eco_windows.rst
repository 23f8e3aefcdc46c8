Masks and DRC windows of the metal-only change
==============================================

Release 1.2 changes only the wiring of the top cell ``gemm`` of release 1.1. The
16 changed nets are routed on M2 to M4, and the router's GDS writer places every
via as an instance of a via cell. This record compares the GDS of 1.2
(``build/gemm_eco/6_final.gds``) with its start (``build/gemm/6_final.gds``,
which matches the fingerprint of 1.1, run record "Start check of the metal-only
change"). It names the masks that changed and the DRC windows that hold changed
wiring, and it reads which of those windows a sign-off DRC draw judged.

Masks
-----

``flow/gds_fingerprint.py masks OLD NEW`` reports the masks that changed in two
ways. A layer whose shape hash differs in any cell counts as a mask changed by
its shapes. For a cell whose placements differ, the placements of both sides
(child cell, angle, mirror, magnification and offset) are compared as sets, and
each child cell placed or removed on one side only brings every layer that it
and the cells below it hold. A via cell holds a cut layer and the two metals
around it, and a kit cell or the tile holds base layers. Masks are named by
layer number with the kit's names and listed in the order of the stack.

Every layer outside M1 to M9 and V1 to V9 counts as a base layer, labels, the
cell boundary and the die area included, so that none is missed. ``masks`` exits
0 when no base layer changed and 1 when one did, with the placed cells that
brought it named. Placements can only be resolved from two GDS files. With a
fingerprint on one side and a cell whose placements differ, it exits 2.

``make eco-masks`` on release 1.1 and 1.2 took 44 s::

  masks: cell gemm, M2 (20/0): 254682 991f67e13106, now 254695 534465c4dcc5
  masks: cell gemm, M3 (30/0): 218525 dd6f116c50d9, now 218563 b7f4807824e7
  masks: cell gemm, M4 (40/0): 72627 658a886d5ee5, now 72653 dbf0c18f9def
  masks: cell gemm, placements of VIA_VIA12: 9 removed, 17 added, masks 3: M1 V1 M2
  masks: cell gemm, placements of VIA_VIA23: 9 removed, 30 added, masks 3: M2 V2 M3
  masks: cell gemm, placements of VIA_VIA34: 0 removed, 50 added, masks 3: M3 V3 M4
  masks: shapes changed on masks 3: M2 M3 M4
  masks: placements changed masks 7: M1 V1 M2 V2 M3 V3 M4
  masks changed 7: M1 V1 M2 V2 M3 V3 M4
  base layers: unchanged

No cell other than ``gemm`` differs, and no cell stands on one side only. M1 and
the vias change only through the placed via cells.

``make eco-masks-fault`` writes a copy of 1.2 under ``build/gemm_eco/masks_fault/``
in which the lowest single placement of a kit cell in ``gemm`` is moved by 1 nm,
and passes only when ``masks`` exits 1 and names that cell. It took 2 minutes
22 seconds::

  gds_fingerprint: moved the placement of TAPCELL_ASAP7_75t_R at (0.864,0.518;0.972,0.832) um in cell gemm by 0.001 um in x, written to build/gemm_eco/masks_fault/6_final.gds
  masks changed 19: well fin Gate GCut Active Nselect Pselect LIG LISD V0 SDT BOUNDARY M1 V1 M2 V2 M3 V3 M4
  base layers: CHANGED 12: well fin Gate GCut Active Nselect Pselect LIG LISD V0 SDT BOUNDARY, placements of TAPCELL_ASAP7_75t_R in gemm
  eco-masks-fault: PASS, the mask report names the moved TAPCELL_ASAP7_75t_R as a base layer change

Two more cases were run by hand on scratch copies that were not kept. With the
tile's placement in ``gemm`` moved by 1 nm, ``masks`` exited 1 with ``base
layers: CHANGED 15`` and ``placements of gemm_tile in gemm``. With the
fingerprint of 1.1 in place of the start's GDS, it exited 2::

  gds_fingerprint: ERROR, placements of cell gemm differ, and a fingerprint cannot say which: give two GDS files

Windows with changed wiring
---------------------------

The sign-off DRC of ASAP7 runs on windows of 10 um, and on a die of more than 36
windows it checks 36 of them or a fifth, whichever is more (sign-off manual,
section "decks", ASAP7). For the top's die of 348.192 x 206.550 um from (0, 0)
the run reports 735 windows, which is 35 columns by 21 rows. The run's own
window files fit equal windows of 9.948 x 9.836 um (the die divided by 35 and
21), as shown below, and windows are numbered on that grid from the lower left
corner, column first.

``flow/eco_windows.py changed`` takes every shape and every placement of the cell
``gemm`` that stands in one GDS only, 143 shapes and 115 via placements. A
window counts as touched when one of them overlaps its inside. A shape that only
abuts a window edge does not count for that window. All changed wiring lies
within (142.405, 96.493) to (151.133, 103.073) um, and it touches 4 of the 735
windows:

======  ===  =======================================  ======  ==========
column  row  box (um)                                 shapes  placements
======  ===  =======================================  ======  ==========
14      9    139.277 88.521 to 149.225 98.357         35      31
14      10   139.277 98.357 to 149.225 108.193        43      28
15      9    149.225 88.521 to 159.173 98.357         67      49
15      10   149.225 98.357 to 159.173 108.193        18      10
======  ===  =======================================  ======  ==========

A shape that crosses a window edge counts in both windows. On windows of exactly
10 um counted from the origin, the same columns and rows are touched (140 to
160 um by 90 to 110 um). The list is written to
``build/gemm_eco/changed_windows.tsv`` in 71 s.

The DRC folder
--------------

The draw ran on the GDS of 1.2 beside this work, as::

  signoff run signoff/gemm_eco.toml -j 4 --only drc --out build/gemm_eco/drc_seed1

It passed after 4,065 s::

  PASS  drc          3 of 3 items passed, 4065 s
          note: the deck ran on 147 of the die's 735 windows; --seed draws others
          note: 106111 markers lie in 15 rules that stock blocks break too, and are not judged

The folder holds ``report.json``, the export of the database (``layout/``), a
table of the database's shapes (``routing/shapes.tsv``) and, in ``drc/``, the
deck, ``violations.txt`` and four files for each window (``windowN.gds``, its
report ``windowN.lyrdb``, log and command line), with N from 0 to 146. The window
files take 1.9 GB. The report gives only the number of windows. The window
number is the order of the draw, and neither the file names, the command lines
nor ``report.json`` hold a window's box.

Each window file holds one flat cell ``gemm`` with the die area over the whole
die and whole shapes, not clipped, near its window. An M5 strap, for example,
runs the full height of the die. The windows a draw judged therefore cannot be
read exactly from the run, and ``flow/eco_windows.py judged`` places each file
from its content instead. For every window it takes the share of the file's
shapes whose box lies within 1 um of the window. A file is placed on the one
window that holds 99% of its shapes by that measure. A file without such a
window, or with two, stops the command with exit 2, and so do two files on one
window, a run without ``report.json`` and a count that differs from the
report's note.

All 147 files of the draw were placed, on 147 different windows. Each file had
99.90% to 100.00% of its shapes within 1 um of its own window and at most 82.56%
near any other. The shapes of 93 files reach 0.600 um or less beyond their
window, those of 97 files less than 1 um. The farthest reach 7.396 um, through a
few single cells far from the window (``window125.gds`` holds a cell 0.108 um
wide at x = 225.4 um, 6.5 um east of its window). On windows of exactly 10 um
counted from the origin, 125 of the 147 files have no window that holds 99% of
their shapes, so that grid is not the run's. The placement is thus an inference
from the files, but it leaves no second choice for any file. It took 4 to 5
minutes for one draw.

Windows of the first draw
~~~~~~~~~~~~~~~~~~~~~~~~~

The draw judged these windows, by row from the top of the die:

===  =======  =============================================================
row  windows  columns
===  =======  =============================================================
20   15       2 3 4 6 7 8 9 12 13 15 16 19 23 26 30
19   19       3 4 5 7 8 9 10 11 13 14 15 18 19 20 21 22 24 25 29
18   12       2 3 4 5 6 7 8 10 11 12 14 25
17   6        3 8 10 11 12 13
16   6        3 4 10 11 12 14
15   4        3 11 12 14
14   6        3 4 10 11 19 27
13   3        3 10 11
12   4        3 11 12 14
11   7        3 4 9 10 11 14 28
10   5        9 10 11 12 14
9    2        9 14
8    7        0 1 6 7 8 10 14
7    5        0 1 4 10 14
6    8        0 1 6 7 10 12 14 16
5    5        1 6 11 14 24
4    6        0 1 4 10 14 20
3    7        1 3 4 5 6 7 19
2    6        0 3 6 11 12 14
1    8        0 2 3 6 10 11 12 14
0    6        2 4 7 10 14 31
===  =======  =============================================================

No window right of column 31 was drawn. The full list, with each window's file,
is in ``build/gemm_eco/windows_drc_seed1.txt``.

Changed windows against the draws
---------------------------------

``make eco-windows`` prints the draws that judged each window with changed
wiring and exits 1 while one is judged by none. It reads every
``build/gemm_eco/drc_seed*`` folder of a sign-off run, or the folders given in
``ECO_DRC_RUNS``.
With the first draw, and the list of changed windows written anew, it exited 1
after 5 minutes 49 seconds::

  eco_windows: window 14,9 (139.277 88.521 149.225 98.357 um): drc_seed1
  eco_windows: window 14,10 (139.277 98.357 149.225 108.193 um): drc_seed1
  eco_windows: window 15,9 (149.225 88.521 159.173 98.357 um): not judged
  eco_windows: window 15,10 (149.225 98.357 159.173 108.193 um): not judged
  eco_windows: FAIL, 2 of 4 windows with changed wiring judged by none of 1 draws

The windows 14,9 and 14,10 were judged through ``window55.gds`` and
``window30.gds``, which have all their shapes within 1 um of those windows.
The same check on the second draw, ``drc_seed2``, which was still running, stopped
with ``ERROR, build/gemm_eco/drc_seed2: no report.json, so the run did not
finish`` (exit 2).

Not checked
-----------

The run does not state where its windows lie, so the judged windows rest on the
placement above and on the windows being the cells of an even 35 x 21 grid. A
window is credited only when a file of a draw was placed on it, and changed
shapes that a file holds from beyond its own window are not counted. Two of the
four windows with changed wiring were judged by no finished draw when this
record was written. ``masks`` compares drawn shapes and placements, not merged
geometry.
