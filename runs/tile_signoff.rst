Tile sign-off
=============

The whole sign-off of ``gemm_tile`` was run on the finished tile built from the
committed flow (commit ``fa2dc8a`` and its parents, layout unchanged since the ECO stage
of the run record "Tile clock tree, routing and finish"), with ``--record``, which
wrote the tile's figures to ``runs/signoff.csv``.

Before it, one whole run on the same layout had failed on the configuration alone:
sixteen open-item rows that no longer covered a failure, the scan ports that the
flow adds and the four synchronized levels, which the configuration did not yet
name. With the rows removed and those entries added, every check passes.

Excerpt of the report::

  PASS  placement    4 of 4 items passed, 9 s
  PASS  size         2 of 2 items passed, 16 s
  PASS  structure    6 of 6 items passed, 17 s
  PASS  slack        30 of 30 items passed, 46 s
  PASS  equiv        5 of 5 items passed, 60 s
  PASS  crossings    3 of 3 items passed, 62 s
  PASS  lvs          7 of 7 items passed, 70 s
  PASS  coverage     3 of 3 items passed, 284 s
  PASS  power        4 of 4 items passed, 305 s
  PASS  clocks       16 of 16 items passed, 318 s
  PASS  routing      6 of 6 items passed, 332 s
  PASS  ir           2 of 2 items passed, 369 s
  PASS  rtl          6 of 6 items passed, 405 s
          note: not a full proof: 385 of 8806 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 420 s
          note: 14589 markers lie in 10 rules that stock blocks break too, and are not judged
  PASS  gatesim      24 of 24 items passed, 436 s
  PASS  mutants      2 of 2 items passed, 450 s
  figures: bench_tile_cycles=2066 synth_cells=14880 die_area_um2=3741.1 cell_area_um2=2556.1
  power_mw=6.7684 period_ns=0.889 setup_slack_ns=0.044544 hold_slack_ns=0.011027
  SIGNOFF PASS gemm_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
  goals, faults, record

What the run leaves to the project: the rtl check rests 385 of its 8,806 compare
points (the MAC product registers) on 20,000 random cycles rather than a proof;
the DRC deck ran on 36 of the die's 45 windows; the kit has no antenna rules and
no LVS deck (metal and vias were traced to the cells' pins). Seven mutants of the
tile survive (26 of 30 and 17 of 20 caught); the bench's README lists them with
the reason no port can see them.
