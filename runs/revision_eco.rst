Metal-only change of release 1.2
================================

Releases 1.0 and 1.1 both read 0xB0E1 from the ID register of node 0, although
their layouts differ in outline, pin positions and clock arrivals, so software
and a production test program cannot tell which layout a part carries. Release
1.2 adds the read-only register REVISION (0x0102) at address 0x4 of node 0. It is
built as a metal-only change of release 1.1's finished top: every cell, spare and
filler keeps its place, orientation and size, and only wiring changes. The RTL,
bench and flow scripts of 1.1 stay as they are; the RTL and bench change is a
patch that make applies to a copy, and the layout change is one flow stage on
1.1's finished database.

Figures come from the working build at commit ``f825f94`` unless a line names the
release run; the release run (run record "Release run", section Release 1.2)
rebuilt the same layouts.

Start
-----

The stage starts from 1.1's finished top as make rebuilds it. Its GDS and the
tile's are compared with the committed fingerprints of release 1.1 first, and the
stage stops if they differ (run record "Start check of the metal-only change").

Patch
-----

In release 1.1's netlist, bit 8 of the response that node 0 sends toward tile
(0, 0) is a NOR2 of the flit register's QN and the node's access strobe, since no
register of node 0 reads a 1 in bit 8. Bit 1 is an inverter behind an OA331. The
resynthesized 1.2 netlist builds both bits from other cells (202 more cells than
1.1's synthesis), none of which a spare group holds, so the patch is written
against 1.1's netlist: a decode of address 0x4 from the node's registered access
address, qualified by the access strobe, and ORed into response bits 8 and 1.

The script finds every object by query: the four access address registers by name,
the response nets by tracing tile (0, 0)'s ``ring_in_data[8]`` and ``[1]`` back
through repair buffers to the node's gates, the access strobe as the input of the
bit-8 gate whose fan-in reaches the node's ``flit_valid``, ``data_phase`` and
``target`` registers, and the spare group nearest the centre of those cells whose
gates are all still tied and open. It starts from 1.1's database each time, so it
can run again on the same start and gives the same result.

The registers give the complement of the address on QN (``a3n`` to ``a0n``), and
the gates of spare group 26, 10.4 um from the node's centre at (144.5, 101.8) um,
are:

=====================  =================  =================  ================================  ===================================
window     box (um)                          judged by
=========  ================================  ===================================
14, 9      139.277 88.521 149.225 98.357     the default draw
14, 10     139.277 98.357 149.225 108.193    the default draw
15, 9      149.225 88.521 159.173 98.357     the draw of seed 8
15, 10     149.225 98.357 159.173 108.193    no draw; the project's stand-in
=========  ================================  ===================================

The 1.2 GDS of the release run is the working build's file byte for byte, so the
draws on the working build judge the release GDS. The default draw is the one
that ``make signoff`` runs (147 windows, PASS, 0 violations). Further draws with
``signoff run signoff/gemm_eco.toml --only drc --seed N``, each with its own
``--out``, were started for seeds 2 to 27. A draw writes the clips of its 147
windows before it judges any, so each was read for the windows that it held (each
clip placed on the window that holds the median of its shapes, which agrees with
the record above on the default draw) and stopped when it held neither 15, 9 nor
15, 10. Only seed 8 drew one of them (15, 9); it ran to the end::

  PASS  drc          3 of 3 items passed, 5785 s
        note: the deck ran on 147 of the die's 735 windows; --seed draws others
        note: 106653 markers lie in 16 rules that stock blocks break too, and are not judged

It took 96 minutes at three threads beside the release run.

Windows that the tile array mostly fills are seldom drawn. Read over six of these
draws, each window of column 14 (west of the array) came up in one to six of
them, while column 15 (four fifths tile) came up in rows 5 and 11 to 16 once
each and in rows 6 to 10 never. Window 15, 10 holds the last 2 um of the
new wiring west of the tile and the M4 wire into the tile's ``ring_in_data[8]``
pin, and none of 27 draws reached it. It stays on the list of open items
(``signoff/pending``, key ``eco-windows``). In its place the project's check
``flow/checks/window_drc.py`` runs the kit's KLayout deck on the same clip of the
1.1 and 1.2 GDS, windows 15, 9 and 15, 10 with 1 um round them, and fails on any
marker that 1.2 has and 1.1 has not, away from the clip's edge::

  window_drc: clip 148.225,87.521,160.173,109.193 um, 3005 markers before, 3007 after, 2 new, 2 of them on the clip's edge
  window_drc: PASS, no new marker inside the clip

On a copy with a 10 nm M2 sliver planted in the middle of the 1.2 clip it fails::

  window_drc: clip 148.225,87.521,160.173,109.193 um, 3005 markers before, 3008 after, 3 new, 2 of them on the clip's edge
  window_drc: new marker M2.W.1: edge-pair: (154.699,98.357;154.199,98.357)|(154.199,98.367;154.699,98.367)
  window_drc: FAIL, 1 new markers inside the clip

Each run of the check takes 6 to 11 minutes. The deck reports markers of the
rules that stock blocks break as well, which sign-off does not judge; the check
compares them between the two clips rather than judging them.

Not checked
-----------

The change was timed and checked only as sign-off and the project's checks do; no
silicon or tester pattern exists for it.
