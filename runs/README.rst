Runs
====

One row for each run that reached a stage worth recording. Slacks are in ps at the
slow corner (setup) and the fast corner (hold), with 5% OCV; "ideal" marks slacks
taken before the clock tree. Area is the placed cell area without macros or tiles.
The record of each run that decided something is linked in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - synth-1
     - both
     - synthesis
     - (estimate) met
     - 0
     -
     -
     -
     - 14,880 / 46,044
     - 2,161 / n.a.
     - `first synthesis <first_synthesis.rst>`_
   * - tile-place-1
     - gemm_tile
     - placement
     - +30.8
     - 0
     - -37.6 (ideal, not repaired)
     -
     -
     - 14,880 + scan
     - 2,451
     - `tile placement <tile_placement.rst>`_
   * - top-place-1
     - gemm
     - placement
     - +62.8
     - 0
     - +8.7 (ideal)
     - 1 edge, 1 track (trial route)
     -
     - 59,604
     - 9,320
     - `top placement <top_placement.rst>`_
   * - tile-route-1
     - gemm_tile
     - detailed route
     - +28.0
     - 0
     - +0.7
     - 0
     - 0
     - not counted
     - 2,537
     - `tile clock tree and routing <tile_route.rst>`_
   * - tile-final-1
     - gemm_tile
     - GDS, ECO
     - +44.5
     - 0
     - +11.0
     - 0
     - 0
     - 16,794
     - 2,556
     - `tile clock tree and routing <tile_route.rst>`_
   * - tile-signoff-1
     - gemm_tile
     - whole sign-off
     - +44.5
     - 0
     - +11.0
     - 0
     - 0 (stock-rule markers aside)
     - 16,794
     - 2,556
     - `tile sign-off <tile_signoff.rst>`_
   * - top-route-1
     - gemm
     - GDS, ECO (``14c5078``)
     - +16.8
     - 0
     - +15.1
     - 2 tracks on 1 edge (global)
     - 0
     - 62,409
     - 9,662
     - `top clock tree, routing and sign-off <top_route.rst>`_
   * - top-signoff-1
     - gemm
     - whole sign-off, FAIL (``14c5078``)
     - +18.3
     - 0
     - +14.7
     -
     - 687 (grid vias)
     - 62,409
     - 9,662
     - `top clock tree, routing and sign-off <top_route.rst>`_
   * - top-place-2
     - gemm
     - placement, chains stitched (``094dfd8``)
     - +2.7
     - 0
     - +19.4 (ideal)
     -
     -
     - 58,551
     - 9,545
     - `top clock tree, routing and sign-off <top_route.rst>`_
   * - top-signoff-2
     - gemm
     - whole sign-off, PASS (``a08266d``)
     - +17.1
     - 0
     - +10.9
     - 2 tracks on 1 edge (global)
     - 0 (stock-rule markers aside)
     - 64,985
     - 9,845
     - `top sign-off <top_signoff.rst>`_
   * - flat-timing-1
     - both, flat
     - flat timing check, func and shift, PASS
     - +20.4 (func)
     - 0
     - +11.7
     -
     -
     -
     -
     - `flat timing in both modes <flat_timing.rst>`_
   * - top-hold-1
     - gemm
     - GDS, ECO, chains along the tree (``85cb57e``)
     - +6.6
     - 0
     - +10.4
     - none (global)
     - 0
     - 62,741
     - 9,669
     - `top hold buffers <top_hold.rst>`_
   * - tile-spares-1
     - gemm_tile
     - GDS with spare cells, partial sign-off (``08f0a8a``)
     - +31.8
     - 0
     - +10.9
     - 0
     - 0
     - 17,229 (180 spare)
     - 2,582
     - `spare cells <spare_cells.rst>`_
   * - top-spares-1
     - gemm
     - GDS with spare cells, partial sign-off, FAIL on scan enable slew (``99873f8``)
     - +5.4
     - 0
     - +13.7
     -
     - 0
     - 65,685 (750 spare)
     - 9,930
     - `spare cells <spare_cells.rst>`_
   * - top-spares-2
     - gemm
     - GDS with spare cells, partial sign-off (``08f0a8a``)
     - +5.4
     - 0
     - +13.7
     -
     - 0
     - 65,707 (750 spare)
     - 9,932
     - `spare cells <spare_cells.rst>`_
   * - clean-build-1
     - both
     - clean build, whole sign-off, tile PASS, top FAIL on one crossing (``ab637ae``)
     - +31.8 / not kept
     - 0
     - +10.9 / not kept
     - none
     - 0
     - 17,049 / not kept
     - 2,582 / not kept
     - `clean build <clean_build.rst>`_
   * - clean-build-2
     - both
     - clean build, whole sign-off, SIGNOFF PASS at both levels, checks pass (``a9ac666``)
     - +31.8 / +16.6
     - 0
     - +10.9 / +13.4
     - none
     - 0
     - 17,049 / 63,283 (+ 180 / 750 spares)
     - 2,582 / 9,781
     - `clean build <clean_build.rst>`_
   * - drc-draws-3-6
     - gemm
     - DRC draws with seeds 3 to 6 on the GDS of clean-build-2, all PASS
     -
     -
     -
     -
     - 0
     -
     -
     - `clean build <clean_build.rst>`_
   * - release-trial
     - both
     - release bars on the layouts of clean-build-2, SIGNOFF PASS at both levels
     - +31.8 / +16.6
     - 0
     - +10.9 / +13.4
     - none
     - 0
     - 17,049 / 63,283 (+ 180 / 750 spares)
     - 2,582 / 9,781
     - `release run <release_run.rst>`_
   * - release-1
     - both
     - release 1.0 (``43f7ff0``) from an empty build: ``make signoff`` and ``--release``, SIGNOFF PASS at both levels in both, checks pass
     - +31.8 / +16.6
     - 0
     - +10.9 / +13.4
     - none
     - 0
     - 17,049 / 63,283 (+ 180 / 750 spares)
     - 2,582 / 9,781
     - `release run <release_run.rst>`_
   * - drc-draws-7-9
     - gemm
     - DRC draws with seeds 7 to 9 on the GDS of release-1, all PASS
     -
     -
     -
     -
     - 0
     -
     -
     - `release run <release_run.rst>`_
   * - study-A
     - gemm
     - arrangement A of release 1.1 (die 348.192 x 213.300 um) to detailed routing with 1.0's clock stage: 48 shorts left at the north edge
     - -40.0 (tree), -105.6 (global route)
     - -185.8 (tree)
     - +10.4 (tree)
     - 468 tracks on 448 edges
     - failed
     - 14,218 repair, 1,368 hold (tree)
     -
     - `floorplan study <floorplan_study.rst>`_
   * - study-B
     - gemm
     - arrangement B of release 1.1 (die 348.192 x 206.550 um) to the ECO with 1.0's clock stage; chosen
     - -71.7 (tree), -28.8 (ECO)
     - -247.8 (tree)
     - +13.4 (ECO)
     - 2 tracks on 1 edge
     - 0
     - 14,100 repair, 1,017 hold (tree)
     -
     - `floorplan study <floorplan_study.rst>`_
   * - clock-1.1
     - gemm
     - arrangement B with the trunk, the tile feeds aligned and the memory clocks tuned; skew 77.3 ps; equivalence, slack, clocks, power and drop pass
     - +3.9 (ECO)
     - 0
     - +12.8 (ECO)
     - 2 tracks on 1 edge
     - 0
     - 17,049 / 65,979 (+ 180 / 620 spares)
     -
     - `floorplan study <floorplan_study.rst>`_
   * - eco-route-1
     - gemm
     - release 1.2: the 16 changed nets routed anew on M2 to M4 with every other net held; the old bit-8 response wire lost its M5 jog, so M5 and V4 would have changed
     -
     -
     -
     - none
     - 0 on the changed nets
     - 65,979, 8 spare gates in use
     -
     - `metal-only change <revision_eco.rst>`_
   * - eco-route-2
     - gemm
     - the bit-8 response wire cut so that its jog stays, router up to M5 without blockages: 45 um of new M5
     -
     -
     -
     - none
     - 0
     -
     -
     - `metal-only change <revision_eco.rst>`_
   * - eco-route-3
     - gemm
     - M5 blocked round the kept jog with the hole 10 nm inside it: the router ripped the jog up and the upper-metal check failed, as it must
     -
     -
     -
     - none
     - failed
     -
     -
     - `metal-only change <revision_eco.rst>`_
   * - eco-1.2
     - gemm_eco
     - release 1.2 in the working build: M5 blocked 0.1 um clear of the kept jog, new wires on M2 to M4, jog kept; frozen, equivalence, RTL and every other check but DRC (drawn apart) pass; masks M1, V1, M2, V2, M3, V3, M4
     - +4.2
     - 0
     - +12.7
     - none
     - 0
     - 17,049 / 65,979 (+ 180 / 620 spares)
     - 2,582 / 9,980
     - `metal-only change <revision_eco.rst>`_
   * - release-1.2
     - all three
     - release 1.2 from an empty build (``make signoff`` at ``f825f94``, the checks again at ``9b9f3ec`` after a fault of the flat check, the release bars at ``9b9f3ec``): SIGNOFF PASS on gemm_tile, gemm and gemm_eco, checks pass
     - +31.8 / +4.2
     - 0
     - +10.9 / +12.7
     - none
     - 0
     - 17,049 / 65,979 (+ 180 / 620 spares)
     - 2,582 / 9,980
     - `release run <release_run.rst>`_
   * - drc-draws-1.2
     - gemm_eco
     - DRC draws on the 1.2 GDS: the default and seed 8 to the end, both PASS; seeds 2 to 27 otherwise stopped once their windows missed 15, 9 and 15, 10; window 15, 10 reached by none, the window check on its clip passes
     -
     -
     -
     -
     - 0
     -
     -
     - `metal-only change <revision_eco.rst>`_
   * - grade-start
     - both, and flat
     - release 1.2's finished layouts timed at 833 ps with the grade's constraints, no change (``1a3fcd6``)
     - -30.7 / -37.4 (flat -42.8)
     - -2,118.1 / -1,932.2
     - +11.7 / +12.8 (flat +11.9)
     -
     -
     - 17,049 / 65,979 (+ 180 / 620 spares)
     - 2,582 / 9,980
     - `release 1.2 at 833 ps <grade_start.rst>`_
   * - release-guards
     - gemm_tile, gemm, gemm_eco
     - guards of releases 1.1 and 1.2 in the working build: 1.2's GDS matches its fingerprint and the 22 hand-off views of each release match their hashes (PASS, 129 s), each comparison seen failing once on an altered copy
     -
     -
     -
     -
     -
     -
     -
     - `release guards <release_guards.rst>`_
   * - grade-1
     - gemm_tile_1200, gemm_1200, and flat
     - 1.2 GHz grade in the working build (layout scripts of ``76238ad``): GDS of both levels, sign-off's timing (``--only timing``) PASS at both, flat check PASS; SLVT 5.5% / 3.9%
     - +23.3 / +11.5 (flow's report; flat +14.4)
     - 0
     - +10.3 / +12.9 (flow's report; flat +10.9)
     -
     -
     - 16,989 / 64,536
     -
     - `closing the 1.2 GHz grade <grade_close.rst>`_
   * - release-1.3
     - all five
     - releases 1.1, 1.2 and the 1.2 GHz grade from an empty build (``make signoff`` at ``c73188f``, 3 h 54 min, then the release bars of both grade levels): SIGNOFF PASS on gemm_tile, gemm, gemm_eco, gemm_tile_1200 and gemm_1200, checks and release guards pass; release bars PASS on gemm_tile_1200 and gemm_1200
     - +23.3 / +13.0 (grade)
     - 0
     - +10.3 / +12.8 (grade)
     - none
     - 0
     - 16,989 / 64,536 (+ 180 / 620 spares)
     - 2,571 / 9,913
     - `release run <release_run.rst>`_
   * - lp-1
     - gemm_tile_lp, gemm_lp, and flat
     - release 1.4 in the working build (layout scripts of ``096bf00``): GDS of both levels, whole sign-off with ``--record`` of both (SIGNOFF PASS, 28 and 30 checks passed), ``make lp-checks`` with the flat check failing on the skew split (95.9 ps); tiles and own logic 63.970 mW
     - +23.7 / +15.3
     - 0
     - +5.7 / +13.3
     - none
     - 0
     - 16,951 / 56,866 (+ 180 / 620 spares)
     - 2,558 / 9,180
     - `power recovery <power_recovery.rst>`_
   * - lp-2
     - gemm_lp, and flat
     - lp-1 with the top's ECO stage and those after it run again at ``4902261``, the tile clock feeds and memory clocks aimed on the routed wires: flat check PASS (skew 79.6 ps, latest flop +17.2 ps), ``make lp-scan-class`` +16.3 ps; its sign-off in the working build was killed for want of memory
     - (flat +16.1)
     -
     - (flat +8.0)
     -
     -
     - 16,951 / 56,969 (+ 180 / 620 spares)
     -
     - `power recovery <power_recovery.rst>`_
   * - trial-1.4
     - all seven
     - ``make signoff`` from a fresh clone of ``4902261`` (2 h 32 min, exit 2): SIGNOFF PASS on gemm_tile, gemm_tile_1200, gemm_tile_lp, gemm_1200 and gemm_eco, gemm and gemm_lp killed for want of memory and signed off again by hand (gemm_lp SIGNOFF PASS, 30 passed; gemm SIGNOFF PASS, 29 passed); release guards 5 of 5, grade checks and ``make lp-checks`` pass; ``signoff run --release`` SIGNOFF PASS on gemm_tile_lp (29 passed) and gemm_lp (31 passed); layouts of release 1.4 equal lp-2's
     - +23.7 / +28.5 (1.4)
     - 0
     - +5.7 / +13.3 (1.4)
     - none
     - 0
     - 16,951 / 56,969 (+ 180 / 620 spares)
     - 2,558 / 9,188
     - `release run <release_run.rst>`_
