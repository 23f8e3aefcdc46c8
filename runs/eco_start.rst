Start check of the metal-only change
====================================

Release 1.2 is a metal-only change of release 1.1's finished top, and its start is
that top rebuilt by make from the checkout. No layout is committed, so the rebuilt
GDS of both levels is compared with committed fingerprints of release 1.1
(``eco/gemm_1.1.fingerprint`` and ``eco/gemm_tile_1.1.fingerprint``). ``make
eco-start`` writes ``build/gemm_eco/start.passed`` only when both match, and the
change depends on that file.

Fingerprint
-----------

``flow/gds_fingerprint.py`` reads a GDS with KLayout and writes one block per cell,
sorted by name:

- a line with the number of placements and a sha256 over the sorted list of them,
  each given by child cell, angle, mirror, magnification and offset, with arrays
  expanded
- a line for each layer and datatype that holds shapes, sorted by number, with the
  kit's name (``M2 (20/0)``), the number of shape records and a sha256 over the
  sorted list of distinct shapes

Boxes and rectangular polygons are written as boxes, other polygons by their
normalized points with holes, paths by width, extensions, end style and points
(in either direction), and texts by string and position. The file's header
lines name the command and the layout it came from, and two lines give the
database unit and the top cell. The dates and library name of the GDS header,
the order of its records, properties (net and instance names) and the size
and orientation of texts are left out. Layer names are read at run time from
the layer properties and the stream map of the kit's KLayout technology. A
comparison matches layers by number, so a change of a name changes nothing.

The hash covers each distinct shape once and the count covers every record.
The top's stream merges the kit's cells with the tile's GDS, which carries its
own copy of the same cells, so every kit cell in the top's GDS holds each of its
shapes twice. That is a property of the release layout, and the count still
catches it if it changes.

``compare FINGERPRINT GDS`` exits 0 on a match. Otherwise it exits 1 and lists each
cell whose layer or placement line differs, with the count and the first 12
digits of the hash on both sides, and the cells that stand on one side only.
``masks A B`` reports the masks that differ between two layouts, from the
layers whose shapes differ and from the placements that differ, and exits 1
when a base layer changed (run record "Masks and DRC windows of the
metal-only change"). Every command exits 2 with an ``ERROR`` line when it
cannot run (a missing file, a line of a fingerprint that does not parse, a
truncated GDS).

Fingerprints of release 1.1
---------------------------

Both fingerprints were written from the rebuild in ``build/`` as soon as the top's
GDS was streamed. That rebuild ran from this repository after release 1.1, with
the sources and layout scripts of ``da9143e`` apart from one comment line. The
release's own GDS was not at hand, so the fingerprint rests on the rebuild being
that layout. ``flow/cell_count.py`` on the rebuilt DEF gave the figures of the
run record "Release run" (17,049 and 65,979 placed cells, 180 and 620 spare
cells, 202,371 cells in the engine), and the top's die is 348.192 x 206.550 um.

A second write of each GDS, from another folder with the same relative paths,
gave the same file byte for byte. A copy of the tile's GDS written again by
KLayout under another library name, which differs from the original in 20.4
million bytes because its records stand in another order, matched the tile's
fingerprint.

Times were taken on one thread while other jobs ran on the machine. The write of
the top took 23 to 30 s in five runs.

=====================================  ===============  ===============
figure                                 gemm_tile        gemm
=====================================  ===============  ===============
GDS size (bytes)                       23,337,400       136,341,562
cells                                  136              280
layer lines                            2,137            3,820
shape records                          172,130          824,165
placements                             217,122          1,399,433
fingerprint size (bytes)               190,366          344,374
fingerprint lines                      2,417            4,388
write, wall time (s)                   5.7              23.8
write, peak memory (MiB)               179              714
compare, time it reports (s)           4.6              27.1
=====================================  ===============  ===============

``masks`` took 39.1 s on two GDS files of the top, 22.3 s on a fingerprint and a
GDS, and 0.3 s on two fingerprints.

The tile inside the top
~~~~~~~~~~~~~~~~~~~~~~~

``compare --subset`` judges only the fingerprint's cells in a larger GDS. With the
tile's fingerprint against the top's GDS, the cell ``gemm_tile`` (its own wiring
and its 217,122 placements) and two of its via cells are the same. The other 133
cells (125 kit cells and 8 via cells whose names the top's wiring uses as well)
have the same hash on every layer at twice the count, 2,118 layer lines in all,
which is the doubling described above. The tile in the top is therefore the
tile's own layout.

Start check
-----------

``make eco-start`` on the rebuilt start::

  gds_fingerprint: PASS, build/gemm_tile/6_final.gds matches eco/gemm_tile_1.1.fingerprint: 136 cells, 2137 layers by cell (4.6 s)
  gds_fingerprint: PASS, build/gemm/6_final.gds matches eco/gemm_1.1.fingerprint: 280 cells, 3820 layers by cell (27.1 s)
  touch build/gemm_eco/start.passed

``make eco-start-fault`` moves the lowest M2 box of the cell ``gemm`` by 1 nm, the
kit's manufacturing grid, and writes the start again with KLayout under
``build/gemm_eco/start_fault/``. It passes only when the comparison exits 1 and
lists exactly that cell and layer::

  gds_fingerprint: moved the box (82.152,0.414;100.026,0.432) um of cell gemm on M2 (20/0) by 0.001 um in x, written to build/gemm_eco/start_fault/6_final.gds
  gds_fingerprint: cell gemm, M2 (20/0): 254682 991f67e13106, now 254682 68632caea9a8
  gds_fingerprint: FAIL, build/gemm_eco/start_fault/6_final.gds differs from eco/gemm_1.1.fingerprint in 1 cells (layers 1, placements 0), cells only in the fingerprint 0, only in the GDS 0 (21.1 s)
  eco-start-fault: PASS, the start check failed on the moved box alone

``masks`` between the fingerprint and the altered start gave, in its first
version, which did not yet resolve placements::

  masks: cell gemm, M2 (20/0): 254682 991f67e13106, now 254682 68632caea9a8
  masks: layers changed 1: M2 (20/0)
  masks: masks changed 1: M2

Before the fingerprints were committed, the same rules were tried on the tile in a
scratch folder. With one shape count of the fingerprint raised by one, the start
check failed with that layer listed and left no ``start.passed``. With a move of
0 um the fault target failed (the comparison passed), and with an empty
fingerprint it failed on the comparison's exit 2.

Not checked
-----------

Both make targets ran with ``-o`` on the GDS files, so make took them as built and
did not visit the stages behind them. A clean-clone ``make signoff`` was not run.

A clean rebuild can differ from the fingerprint through a new version of the
synthesis, layout or KLayout tools, another thread count (release 1.1 ran on four),
a change of the kit's cell GDS that the stream merges, or a stream that stops
writing the kit cells twice (the counts then halve at equal hashes). Net and
instance names, text sizes and the GDS header are not in the fingerprint, so a
change there passes. ``masks`` compares drawn shapes, not merged geometry, and
counts a mask as changed when any of its datatypes changes, labels and pins
included.
