Release run
===========

The release candidate, commit ``43f7ff0``, was cloned into a new folder whose
build folder was new and empty. In it ran, one after the other::

  make signoff THREADS=4 TOP_THREADS=4 CHECK_THREADS=4 SIGNOFF_THREADS=8
  signoff run signoff/gemm_tile.toml --release -j 8
  signoff run signoff/gemm.toml --release -j 8

The commit's flow and sources are those of the clean build of ``a9ac666`` (run
record "Clean build"); the commits between them change documents only.

Trial of the release bars
-------------------------

Before the candidate was cut, both release runs were tried on the layouts of the
clean build of ``a9ac666``, each with its own out folder. Both gave SIGNOFF PASS,
the tile with 28 checks passed in 8 minutes 48 seconds and the top with 30 in 48
minutes (on six threads, beside the first half of the release run's build). The
release bars judged the same DRC windows as a normal run: 36 of the tile's 45 and
175 of the top's 875.

Verdicts
--------

``make signoff`` ended after 48 minutes 56 seconds of wall time, with a peak of
14.3 GB; the first 40 minutes ran beside the trial of the top's release bars on
six threads::

  SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  checks: 5 passed, 0 failed

The ``record`` check passed at both levels: each figure in ``runs/signoff.csv``,
which the clean build wrote, was measured again within its bounds.

The release runs::

  SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release run took 9 minutes 13 seconds and the top's 32 minutes 44
seconds, with a peak of 14.5 GB. Nothing stands on the list of open items, and
no check failed. From the start of ``make signoff`` to the end of the top's
release run took 1 hour 31 minutes.

``make handoff`` then gathered the 22 hand-off views from this build; each is the
same file, byte for byte, as the view of the same name built from the clean build.

Figures
-------

The top's and the tile's DEF and the top's GDS of this build are the same files,
byte for byte, as those of the clean build, and every figure of the clean build's
table (run record "Clean build") was measured again unchanged: setup at SS +31.8
ps (tile) and +16.6 ps (top), hold at FF +10.9 ps and +13.4 ps, shift setup at SS
+1,572.9 ps and +697.7 ps, static drop 0.32% and 1.41%, power 6.76 mW and 171.8
mW, die areas 3,741.1 um2 and 85,174.7 um2, port skew 7.3 ps and 8.4 ps.

The project's checks::

  four_state: PASS, 0 unknown control outputs in 3764 clk and 323 ring_clk cycles after reset
  slvt_share: PASS gemm_tile 0.0% SLVT (0 of 17049 cells, ...; 180 spare cells apart)
  slvt_share: PASS gemm 2.8% SLVT (1786 of 63283 cells, ...; 750 spare cells apart)
  pin_offset: PASS largest offset 0.000 um over 1242 nets between neighbouring tiles, 0 faults
  flat_timing: func  whole design setup     21.1 ps (SS)
  flat_timing: func  whole design hold      11.9 ps (FF)
  flat_timing: shift whole design setup    691.4 ps (SS)
  flat_timing: shift whole design hold      11.9 ps (FF)
  flat_timing: clk sinks found 36615, read 36615
  flat_timing: PASS worst seam setup 123.5 ps at SS, hold 37.1 ps at FF, skew 99.8 ps, tile insertion 362.3 ps
  scan_shift: PASS gemm_tile, 5 chains of 2864 flops shift through with their polarity
  scan_shift: PASS gemm, 15 chains of 37051 flops shift through with their polarity

The cell count gave 17,049 placed cells in the tile and 63,283 in the top, and
199,675 for the whole engine, with 180, 750 and 2,190 spare cells apart.

The run record "Clean build" gave the top's SLVT share as 2.9%, but the check
had printed 2.8% (1,786 of 63,283 cells) in that build too, on the same DEF. The
record and the README now say 2.8%.

More DRC draws
--------------

The release run's DRC drew the same 175 windows as the clean build's whole run.
Three more draws ran on the release GDS with ``signoff run signoff/gemm.toml
--only drc --seed N -j 4``, each with its own out folder, side by side:

=======  =================================  ========  ========
seed     result                             windows   minutes
=======  =================================  ========  ========
7        PASS, 0 violations                 175       44
8        PASS, 0 violations                 175       45
9        PASS, 0 violations                 175       45
=======  =================================  ========  ========

Placed as in the run record "Clean build" (each window by the centre of its drawn
shapes on a grid of 35 x 25), the draws overlap heavily: the eight draws on this
GDS (the default, seeds 3 to 6 on the clean build's identical GDS, and seeds 7 to
9) reached about 375 different windows of 875, against 323 for the first five.
The three new draws added 52 windows between them, so further draws gain little.

Not checked
-----------

The release bars judge DRC on the same share of windows as a normal run, so the
windows that no draw reached (about 500 of the top's 875) stay unjudged. The hand-off views were built from this build with ``make
handoff`` and were judged by no check beyond those that sign-off makes on the
layouts.
