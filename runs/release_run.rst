Release run
===========

This record holds the trial run of version 1.4 and the release runs of versions
1.3, 1.2, 1.1 and 1.0, newest first.

Release 1.4, trial run
----------------------

Commit ``4902261``, the layout scripts of release 1.4 with the tile feeds aimed
again at the top's ECO stage, was cloned into a new folder whose build folder was
new and empty. In it ran, from 22:26::

  make signoff THREADS=4 TOP_THREADS=4 CHECK_THREADS=4 SIGNOFF_THREADS=8 SIGNOFF_OPTIONS=--record

It built release 1.1's tile, then ran the chain of releases 1.1 and 1.2, the
grade's and release 1.4's side by side (``-j 3``). Files written, by the time of
day of each file:

=======================================  ========
file                                     written
=======================================  ========
release 1.1's tile, GDS                  22:27
the grade's tile and release 1.4's tile  22:29
release 1.1's top, GDS                   22:35
sign-off of the three tiles              23:03 to 23:05
the grade's top and release 1.4's top    23:10
release 1.2's top (the ECO), GDS         23:26
=======================================  ========

Every layout took minutes, and the sign-off runs took the rest. The three tile
sign-offs ran side by side for 34 to 36 minutes. From 23:10 the tops of releases
1.1, 1.3 and 1.4 were signed off side by side, each with eight jobs, beside a
sign-off of release 1.4's top in the working build, a release run of release
1.4's tile and three DRC draws, all started by hand. The machine has 47 GB, and
the kernel's out-of-memory killer stopped the working build's sign-off at 23:18,
the sign-off of ``gemm`` at 23:24 and that of ``gemm_lp`` at 23:34. The three
DRC draws had been stopped at 23:20, after the first kill, so the last two
came with the three top sign-offs of ``make signoff`` and the tile's release run
alone: a top's sign-off holds up to about 18 GB (its own process of 7 to 9 GB, a
timer for each mode and corner, the DRC windows).

``make signoff`` ended after 2 hours 31 minutes 42 seconds with exit 2 and a peak
of 13.7 GB in its largest process::

  signoff: failed in gemm gemm_lp lp-checks

Its verdicts::

  SIGNOFF PASS gemm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gemm_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF PASS gemm_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF PASS gemm_1200: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS gemm_eco: 31 passed; not applicable: antenna, rebuilt, record

``gemm`` and ``gemm_lp`` had no verdict, having been killed. Every check of
releases 1.1 and 1.2 passed (the flat check with 77.3 ps of skew, as released),
the release guards passed 5 of 5 comparisons, ``make grade-checks`` passed, and
``make lp-checks`` passed but for the power share and the logic power, which read
``gemm_lp``'s missing report::

  release-guards: PASS, 5 of 5 comparisons, the GDS of releases 1.2 and 1.3 and the hand-off views of 1.1, 1.2 and 1.3 as released (129 s)
  flat_timing: PASS worst seam setup 79.7 ps at SS, hold 25.3 ps at FF, skew 79.6 ps, tile insertion 515.9 ps
  dropin: PASS, the same size (348.192 x 206.55 um), 587 signal pins, 46 VDD shapes and 43 VSS shapes, 587 pin order rows and 11 free M7 bands
  power_share: FAIL, cannot run: [Errno 2] No such file or directory: 'build/signoff/gemm_lp/report.json'
  logic_power: FAIL, cannot run: [Errno 2] No such file or directory: 'build/signoff/gemm_lp/report.json'

Release 1.4's layouts in this build equal the working build's lp-2 byte for byte
(GDS and DEF of both levels, compared by SHA-256). Commit ``d2f5361`` makes the
chains' sign-off runs take turns under ``flock``, while their layouts still run
side by side; that ``make signoff`` has not been run from a fresh clone.

Sign-off again, by hand
~~~~~~~~~~~~~~~~~~~~~~~

In the same folder, once ``make signoff`` had ended, ``gemm_lp`` and ``gemm`` were
signed off again, and release 1.4's checks, its release bars, its hand-off and
three more DRC draws (N = 2, 3, 4) followed::

  signoff run signoff/gemm_lp.toml -j 8 --record
  make lp-checks
  signoff run signoff/gemm.toml -j 6 --record
  signoff run signoff/gemm_tile_lp.toml -j 3 --release --out build/release/gemm_tile_lp
  signoff run signoff/gemm_lp.toml -j 6 --release --out build/release/gemm_lp
  make handoff-1.4
  signoff run signoff/gemm_lp.toml -j 6 --only drc --seed N --out build/gemm_lp/drc_seedN

The tile's release run took 67 minutes (23:07 to 00:14), beside ``make signoff``. ``gemm_lp``'s
sign-off took 58 minutes (00:30 to 01:28), beside the end of ``make signoff`` and
two DRC draws::

  PASS  slack        36 of 36 items passed, 339 s
  PASS  power        4 of 4 items passed, 1310 s
  PASS  ir           2 of 2 items passed, 1602 s
  PASS  mutants      2 of 2 items passed, 2301 s
  PASS  drc          3 of 3 items passed, 3111 s
  PASS  faults       6 of 6 items passed, 363 s
  SIGNOFF PASS gemm_lp: 30 passed; not applicable: frozen, antenna, rebuilt, record
  figures: bench_tile_cycles=2066 synth_cells=36247 die_area_um2=71919 core_area_um2=71188 cell_area_um2=9187.9 wire_length_um=4.5233e+05 power_mw=164.48 period_ns=0.889 setup_slack_ns=0.028472 hold_slack_ns=0.013333 timed_endpoints=64126 exceptions=14 excepted_endpoints=32 max_delays_ns=0.889

``make lp-checks`` then passed::

  flat_timing: PASS worst seam setup 79.7 ps at SS, hold 25.3 ps at FF, skew 79.6 ps, tile insertion 515.9 ps
  dropin: PASS, the same size (348.192 x 206.55 um), 587 signal pins, 46 VDD shapes and 43 VSS shapes, 587 pin order rows and 11 free M7 bands
  power_share: PASS, own logic 11.018 mW (limit 17.465 mW), tiles 52.949 mW (largest 6.619, limit 6.762 mW each), memories 100.511 mW, sum 164.478 of 164.478 mW
  logic_power: PASS, tiles 52.949 mW (gemm_tile_lp, 6.619 mW each) and own logic 11.018 mW, 63.967 mW against 64.405 mW; engine 164.478 mW
  lp-checks: PASS

with the four-state run, the SLVT share (0.0% and 1.9%), the pin offset, scan
shift of both levels, the floorplan checks, the trace comparison on every bench run
and the forced-high holds. ``make handoff-1.4`` wrote the 22 views into
``build/handoff_1.4``.

Results of the runs by hand::

  SIGNOFF PASS gemm_tile_lp: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels   (release bars)
  SIGNOFF PASS gemm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS gemm_lp: 31 passed; not applicable: frozen, antenna, rebuilt   (release bars)

``gemm``'s sign-off took 79 minutes (01:16 to 02:35) and recorded the figures of
release 1.1's top that ``runs/signoff.csv`` already held, and ``gemm_lp``'s
release run 81 minutes (01:28 to 02:49), the two side by side with one DRC draw.
Nothing was open at either level of release 1.4.

DRC draws of ``gemm_lp``
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's DRC judges 147 of the top's 735 windows in each draw. The default draw
ran in the sign-off of ``gemm_lp``; the release bars' run drew the same 147
windows. The draws of other seeds ran with ``--only drc --seed N`` and an ``--out``
of their own. ``flow/drc_draws.py place`` placed every window file of each draw
and ``flow/drc_draws.py count`` joined the lists:

=======  =======  ==========  =============  =======  ========
seed     verdict  violations  stock markers  windows  time (s)
=======  =======  ==========  =============  =======  ========
default  PASS     0           106,944        147      3,111
2        PASS     0           112,056        147      3,618
3        PASS     0           110,028        147      2,488
4        PASS     0           111,655        147      2,955
=======  =======  ==========  =============  =======  ========

Each draw also held the GDS to the database (every wire, via, pin and cell).
Seeds 3 and 4 ran from 02:36 side by side with six jobs each (a first start of
seed 3 stopped at once, its folder holding files of an earlier stopped draw, and
it ran again from 02:53 with eight). The release bars' draw fell on the default
draw's 147 windows and counts once::

  drc_draws: default, 147 of 735 windows; /work/rel14/build/signoff/gemm_lp: pass, 0 violations, 106944 stock markers, items failed: none
  drc_draws: seed2, 147 of 735 windows; /work/rel14/build/gemm_lp/drc_seed2: pass, 0 violations, 112056 stock markers, items failed: none
  drc_draws: seed3, 147 of 735 windows; /work/rel14/build/gemm_lp/drc_seed3b: pass, 0 violations, 110028 stock markers, items failed: none
  drc_draws: seed4, 147 of 735 windows; /work/rel14/build/gemm_lp/drc_seed4: pass, 0 violations, 111655 stock markers, items failed: none
  drc_draws: 4 draws reached 254 of 735 windows, 85 by one draw and 169 by more; 481 reached by none

The window files were placed with 95% of their shapes within 1 um, as for the
grade.


Release 1.3
-----------

The release candidate of the 1.2 GHz grade, commit ``c73188f``, was cloned into a
new folder whose build folder was new and empty. In it ran::

  make signoff THREADS=4 TOP_THREADS=4 CHECK_THREADS=4 SIGNOFF_THREADS=6 SIGNOFF_OPTIONS=--record
  signoff run signoff/gemm_tile_1200.toml -j 3 --release --out build/release/gemm_tile_1200
  signoff run signoff/gemm_1200.toml -j 6 --release --out build/release/gemm_1200
  make handoff THREADS=4 TOP_THREADS=4

``make signoff`` built release 1.1's tile first and then ran two chains side by
side: release 1.1's top, its sign-off and release 1.2's change with its sign-off
and checks in one, and the grade's tile, its sign-off, the grade's top and its
sign-off in the other. It then held releases 1.1 and 1.2 to their fingerprints and
view hashes and ran the grade's checks. The release run of the tile started once
its sign-off in ``make signoff`` had passed, and that of the top once the top's
had; both ran beside the rest of ``make signoff``, with three DRC draws of other
seeds on the grade's top. The grade's layouts of this build equal the working
build's byte for byte (DEF and GDS of both levels compared by SHA-256).

Two earlier starts of the same run were stopped. The first, at commit
``f79a6c0``, signed off the grade's tile before the grade's copy of the sources
existed, so its bench, design, power and coverage checks failed on missing files;
``make signoff`` now makes the copy first (commit ``139c9a0``). The second, at
``139c9a0``, was stopped after ten minutes, when a trial of the grade's checks in
the working build found that they would run with an empty folder name (fixed in
``c73188f``).

Verdicts
~~~~~~~~

``make signoff`` ended with exit 0 after 3 hours 54 minutes of wall time (09:54 to
13:48), with the release runs, three DRC draws and a run of the CI steps beside it
for most of that time. The sign-off verdicts, as it printed them::

  SIGNOFF PASS gemm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gemm_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF PASS gemm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS gemm_1200: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS gemm_eco: 31 passed; not applicable: antenna, rebuilt, record

The grade's tile and top took 26 minutes and 1 hour 51 minutes of sign-off
beside the other runs. Their main figures::

  gemm_tile_1200: setup_slack_ns=0.023326 hold_slack_ns=0.010271 power_mw=7.252 die_area_um2=3741.1 cell_area_um2=2570.9 wire_length_um=70012
  gemm_1200: setup_slack_ns=0.013038 hold_slack_ns=0.012775 power_mw=181.82 die_area_um2=71919 cell_area_um2=9912.5 wire_length_um=4.7956e+05

The default DRC draw of the grade's top passed on 147 of its 735 windows, and so
did the draws of seeds 2, 3 and 4 (run record "Closing the 1.2 GHz grade",
section DRC draws). The four faults of the REVISION value were caught at each grade level.

The release guards and the grade's checks, run in the same build beside the end of
``make signoff`` (``make release-guards``, ``make grade-checks``)::

  gds_fingerprint: PASS, build/gemm_eco/6_final.gds matches eco/gemm_1.2.fingerprint: 280 cells, 3820 layers by cell (34.0 s)
  view_hashes: PASS, build/handoff_1.1 matches eco/handoff_1.1.hashes: 22 views, 24 stamp lines removed (31.7 s)
  view_hashes: PASS, build/handoff matches eco/handoff_1.2.hashes: 22 views, 24 stamp lines removed (33.2 s)
  release-guards: PASS, release 1.2's GDS and the hand-off views of 1.1 and 1.2 as released (100 s)
  four_state: PASS, 0 unknown control outputs in 3764 clk and 323 ring_clk cycles after reset
  slvt_share: PASS gemm_tile 5.5% SLVT (929 of 16989 cells, LVT 3653, RVT 12407, limit 32%; 180 spare cells apart) in build/gemm_tile_1200/6_final.def
  slvt_share: PASS gemm 3.9% SLVT (2517 of 64536 cells, LVT 4999, RVT 57020, limit 32%; 620 spare cells apart) in build/gemm_1200/6_final.def
  pin_offset: PASS largest offset 0.000 um over 1242 nets between neighbouring tiles, 0 faults
  scan_shift: PASS gemm_tile, 5 chains of 2864 flops shift through with their polarity
  scan_shift: PASS gemm, 15 chains of 37051 flops shift through with their polarity
  flat_timing: PASS worst seam setup 105.1 ps at SS, hold 33.4 ps at FF, skew 83.0 ps, tile insertion 413.2 ps
  dropin: PASS, the same size (348.192 x 206.55 um), 587 signal pins, 46 VDD shapes and 43 VSS shapes, 587 pin order rows and 11 free M7 bands
  power_share: PASS, own logic 18.814 mW (limit 19.6 mW), tiles 58.016 mW (largest 7.252, limit 7.57 mW each), memories 104.988 mW, sum 181.818 of 181.818 mW
  grade-checks: PASS

``make release-guards`` also ran ``make handoff``, which wrote the grade's 22
hand-off views into ``build/handoff_1.3``.

The release bars
~~~~~~~~~~~~~~~~

::

  SIGNOFF PASS gemm_tile_1200: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
  SIGNOFF PASS gemm_1200: 31 passed; not applicable: frozen, antenna, rebuilt

The tile's release run took 74 minutes beside ``make signoff``. The top's started once its sign-off in ``make signoff``
had passed and took 1 hour 22 minutes (12:23 to 13:45). Nothing was open at either
level; the grade's own rows on ``signoff/pending`` are none, and the one row there
is release 1.2's.

What was not run
~~~~~~~~~~~~~~~~

- DRC judges a fifth of the top's windows in each draw. A fourth draw (seed 4)
  ran after ``make signoff`` and passed like the default draw and seeds 2 and 3;
  the four together reached 259 of the 735 windows, and 476 were reached by none
  (run record "Closing the 1.2 GHz grade", section DRC draws).
- ``make grade-floorplan-checks`` and ``make grade-slvt-report`` came after
  ``c73188f`` and ran on the working build's layouts, which equal the release
  build's byte for byte.
- The grade's own hand-off views have no committed hashes yet, so nothing holds
  them to this build; those of releases 1.1 and 1.2 are held.
- The flat check reports, and does not judge, the worst path of the whole design
  (+14.4 ps in ``func``); it judges the seams, the skew and its split and the
  insertion.


Release 1.2
-----------

The release candidate of version 1.2, commit ``f825f94``, was cloned into a new
folder whose build folder was new and empty. In it ran, one after the other::

  make signoff THREADS=4 TOP_THREADS=4 CHECK_THREADS=4 SIGNOFF_THREADS=8 SIGNOFF_OPTIONS=--record
  signoff run signoff/gemm_tile.toml --release -j 8 --out build/release/gemm_tile
  signoff run signoff/gemm.toml --release -j 8 --out build/release/gemm
  signoff run signoff/gemm_eco.toml --release -j 8 --out build/release/gemm_eco
  make handoff THREADS=4 TOP_THREADS=4

``make signoff`` rebuilt release 1.1 at both levels, signed both off, passed the
start check against the fingerprints of release 1.1, applied the change and signed
off the changed top ``gemm_eco``. Its layouts are the working build's files byte
for byte (the GDS of both tops compared by SHA-256), and its routed pictures equal
the committed ones, those of release 1.1 included.

Verdicts
~~~~~~~~

``make signoff`` ended after 2 hours 28 minutes of wall time, with a peak of 13.6
GB; DRC draws of other seeds and the project's window check ran beside it::

  SIGNOFF PASS gemm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gemm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS gemm_eco: 31 passed; not applicable: antenna, rebuilt, record

Of the change's own checks, ``frozen`` passed 12 of 12 items (cells added,
removed, resized and moved 0, nets rerouted 16), ``faults`` 16 of 16, and the
default DRC draw judged windows 14, 9 and 14, 10 of the changed wiring with 0
violations.

The project's checks then failed: the flat timing check stopped before its
verdict line on both layouts, after every judgment had been printed, because the
search for the worst functional path (added in commit ``9041399``) overwrote the
variable that held the check's start time. Commit ``9b9f3ec`` fixes the check and
changes no layout script; the clone was brought to it, and the checks ran again
in the same build::

  checks: 5 passed, 0 failed                      (on the layout of 1.2)
  flat_timing: PASS ... (on the layout of 1.1)
  clock_compare: 22 memory leads, largest change 0.0 ps; skew 77.3 -> 77.3 ps (tolerance 1.0 ps)
  clock_compare: PASS

The release runs, at commit ``9b9f3ec`` in the same build::

  SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS gemm_eco (report.json): 32 passed; not applicable: antenna, rebuilt

The tile's release run took 16 minutes 43 seconds. Those of ``gemm`` (57 minutes
36 seconds) and ``gemm_eco`` (about 69 minutes) ran side by side, the second
started by hand; the script's own later start of ``gemm_eco`` was refused, since
the first held its folder, and its message overwrote the first run's console log,
so ``gemm_eco``'s verdict was read from its ``report.json``. Nothing stood on the
list of open items, and the ``record`` check passed at all three levels. ``make
handoff``, run in the same build while the release runs of the tops went on, built
the 22 hand-off views in 3 minutes 24 seconds.

Figures
~~~~~~~

The figures of ``gemm_tile`` and ``gemm`` equal those of release 1.1 to the last
digit that ``runs/signoff.csv`` keeps. Those of ``gemm_eco`` differ from
``gemm``'s only in the wire length (476,166 against 476,090 um) and the
synthesized cells (45,505 against 45,303, from the resynthesized 1.2 netlist);
the run record "Metal-only change of release 1.2" compares both.

::

  flat_timing: func  whole design setup      0.0 ps (SS), scan_in[2] to u_tile_0_0/g_row[0].g_col[0].u_cell.shadow[21]$_DFFE_PP_/SI
  flat_timing: func  functional paths setup     13.2 ps (SS), res_tready to u_rounder.res_tdata[185]$_DFFE_PP_/D
  flat_timing: func  whole design hold      11.9 ps (FF)
  flat_timing: clk skew 77.3 ps over 36601 sinks (limit 90), latest flop 14.0 ps after the mean (at most 25),
    memory leads outside 55 to 65 ps: 0, insertion 437.0 ps at 22512 tile flops (limit 595)

Not checked
~~~~~~~~~~~

Window 15, 10 of the top, which holds changed wiring, was judged by no DRC draw
(run record "Metal-only change of release 1.2"); the project's window check stands
in. The hand-off views were judged by no check beyond those that sign-off makes on
the layouts.

Release 1.1
-----------

The release candidate of version 1.1, commit ``da9143e``, was cloned into a new
folder whose build folder was new and empty. In it ran, one after the other::

  make signoff THREADS=4 TOP_THREADS=4 CHECK_THREADS=4 SIGNOFF_THREADS=8 SIGNOFF_OPTIONS=--record
  signoff run signoff/gemm_tile.toml --release -j 8 --out build/release/gemm_tile
  signoff run signoff/gemm.toml --release -j 8 --out build/release/gemm
  make handoff THREADS=4 TOP_THREADS=4

Its layouts are the same files, byte for byte, as those of the run
``clock-1.1`` in the working build (run record "Floorplan study of release 1.1"),
where the drop, equivalence and timing of arrangement B were first judged.

Verdicts
~~~~~~~~

``make signoff`` ended after 46 minutes 49 seconds of wall time, with a peak of
12.0 GB::

  SIGNOFF PASS gemm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gemm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  checks: 5 passed, 0 failed

The ``record`` check does not apply to a run that writes ``runs/signoff.csv``;
the release runs then judged the figures against it. The release runs::

  SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release run took 8 minutes 17 seconds and the top's 30 minutes 42
seconds, with a peak of 12.1 GB. Nothing stands on the list of open items, and no
check failed; the ``record`` check passed at both levels. From the start of
``make signoff`` to the end of the top's release run took 1 hour 26 minutes.
``make handoff`` then gathered the 22 hand-off views from this build.

Figures
~~~~~~~

Sign-off's figures of the top, against those of release 1.0 (release build of
``43f7ff0``); the tile's are unchanged (setup +31.8 ps at SS, hold +10.9 ps at
FF, drop 0.32%, 6.76 mW):

=======================================  ================  ================
figure                                   1.0               1.1
=======================================  ================  ================
die (um)                                 348.192 x         348.192 x
                                         244.620           206.550
die area (um2)                           85,174.7          71,919.1
core area (um2)                          84,377.8          71,188.0
standard cell area (um2)                 9,780.8           9,979.6
utilization of the core                  62.9%             74.7%
setup at SS, ``func`` (ps)               +16.6             +4.2
hold at FF, ``func`` (ps)                +13.4             +12.7
setup at SS, ``shift`` (ps)              +697.7            +685.0
mean ``clk`` arrival at the top's        340.0 / 256.6 /   393.6 / 301.6 /
registers, SS / TT / FF (ps)             209.3             249.4
port registers from the mean (ps)        8.4               12.5
static drop, VDD / VSS                   1.24% / 1.41%     1.10% / 1.42%
power at TT (mW, estimate)               171.8             172.1
wire length (mm)                         432.9             476.1
=======================================  ================  ================

The worst drop of 1.1 is on VSS at the sum memory ``u_recombiner.u_sum[1]``, at
(49.464, 14.496) um, where the eight sum memories and the A slices now stand
together (review V3).

The project's checks, from the flat timing of both levels' netlists and
extraction::

  flat_timing: func  whole design setup      0.0 ps (SS), scan_in[2] to u_tile_0_0/...shadow[21]$_DFFE_PP_/SI
  flat_timing: func  whole design hold      11.9 ps (FF)
  flat_timing: shift whole design setup    682.3 ps (SS)
  flat_timing: func  hold into the memory inputs     22.4 ps (FF), ... to u_a_slice_1.u_macro/wd_in[99]
  flat_timing: SS mean arrival at 36579 flops 391.6 ps
  flat_timing: SS the top's flops     12240,   376.0 to   403.0 ps, from the flop mean  -15.6 to  +11.4 ps
  flat_timing: SS port registers       1827,   375.4 to   396.0 ps, from the flop mean  -16.2 to   +4.4 ps
  flat_timing: SS tile flops          22512,   385.7 to   405.6 ps, from the flop mean   -5.9 to  +14.0 ps
  flat_timing: SS memory clock pins      22,   328.4 to   335.6 ps, from the flop mean  -63.3 to  -56.0 ps
  flat_timing: FF mean arrival at 36579 flops 248.9 ps
  flat_timing: FF the top's flops     12240,   233.8 to   253.9 ps, from the flop mean  -15.1 to   +4.9 ps
  flat_timing: FF port registers       1827,   234.0 to   250.4 ps, from the flop mean  -14.9 to   +1.4 ps
  flat_timing: FF tile flops          22512,   241.2 to   260.4 ps, from the flop mean   -7.7 to  +11.5 ps
  flat_timing: FF memory clock pins      22,   204.0 to   215.7 ps, from the flop mean  -44.9 to  -33.2 ps
  flat_timing: clk skew 77.3 ps over 36601 sinks (limit 90), latest flop 14.0 ps after the mean (at most 25),
               memory leads outside 55 to 65 ps: 0, insertion 437.0 ps at 22512 tile flops (limit 595)
  flat_timing: PASS worst seam setup 166.3 ps at SS, hold 39.6 ps at FF, skew 77.3 ps, tile insertion 437.0 ps
  slvt_share: PASS gemm 3.0% SLVT (1964 of 65979 cells, LVT 3451, RVT 60564, limit 32%; 620 spare cells apart)
  pin_offset: PASS largest offset 0.000 um over 1242 nets between neighbouring tiles, 0 faults
  scan_shift: PASS gemm, 15 chains of 37051 flops shift through with their polarity

The skew is split as the specification's section Clock tree of the top gives it
(review V1): the memory clocks arrive 56.0 to 63.3 ps before the flop mean and the
latest flop 14.0 ps after it. At FF the memory clocks lead by 33.2 to 44.9 ps, and
hold into every memory input is met with 22.4 ps to spare. The whole design's
setup in ``func`` is met with no margin, on ``scan_in[2]``'s port budget across
the west leg into tile (0, 0).

Cells by class (``make cell-count``, with the classes of version 1.1 on both):

==============================  ========  ========  ========
cells                           tile      top, 1.0  top, 1.1
==============================  ========  ========  ========
synthesized logic               14,721    45,228    44,210
tie cells                       1         652       652
port buffers                    436       555       546
scan chain ends                 5         3         4
clock tree                      109       776       534
timing and slew repair          588       13,769    17,088
hold buffers                    1,189     2,300     2,945
placed cells                    17,049    63,283    65,979
spare cells                     180       750       620
==============================  ========  ========  ========

The engine has 202,371 placed cells (199,675 in 1.0). At the tree stage the top's
hold buffers fell into the classes memory inputs 80 (33 in 1.0), scan hops in the
top 15 (15), scan hops to or from a tile 0 (0) and functional paths 1,364 (958).
The run record "Floorplan study of release 1.1" gives the cause of the rise. The
``make signoff`` of this run counted ``scan chain ends`` with the classes of
``da9143e``, which missed the new ``_tail`` buffers at the scan outputs, and gave
1 and 44,213 where the table gives 4 and 44,210; the totals are the same.

Bands and supply pins
~~~~~~~~~~~~~~~~~~~~~

``flow/lef_compare.py`` compared the abstract of 1.0 with that of 1.1 (review
V2)::

  free M7 bands: 11 and 11
    band  1: x 10.480 to 21.040 (10.560 um)     x 10.480 to 21.040 (10.560 um)     same
    ...
    band 11: x 326.640 to 337.200 (10.560 um)   x 326.640 to 337.200 (10.560 um)   same
  M7 obstructions of the second view span [206.55] um in y, its height 206.550 um
  VDD: 32 and 32 straps of 1 um or more, x positions and widths the same; second view on M9, y from 0.531 to 206.019 um
  VSS: 31 and 31 straps of 1 um or more, x positions and widths the same; second view on M9, y from 0.531 to 206.019 um
  lef_compare: PASS, every band in place

All eleven bands keep their x positions and widths, and the supply straps keep
theirs and end at the new height. The script was seen to fail on a copy of the
1.0 abstract with one obstruction moved by one track (``FAIL, a band moved or
changed width``, exit 1).

DRC draws
~~~~~~~~~

The release run's DRC drew 147 of the top's 735 windows, the same as the whole run
of ``make signoff``. Three more draws ran on the release GDS with ``signoff run
signoff/gemm.toml --only drc --seed N -j 4``, each with its own out folder, beside
the release runs and one another:

=======  =================================  ========  ========
seed     result                             windows   minutes
=======  =================================  ========  ========
3        PASS, 0 violations                 147       37
4        PASS, 0 violations                 147       37
5        PASS, 0 violations                 147       39
=======  =================================  ========  ========

Placed as for release 1.0 (each window by the centre of its drawn shapes, on a
grid of 35 x 21 over this die), the four draws reached about 250 different
windows: 145 for the first, then 203, 232 and 251. About 485 windows were judged
by no draw.

Not checked
~~~~~~~~~~~

The windows that no DRC draw reached stay unjudged. The hand-off views were
judged by no check beyond those that sign-off makes on the layouts.

Release 1.0
-----------

The release candidate, commit ``43f7ff0``, was cloned into a new folder whose
build folder was new and empty. In it ran, one after the other::

  make signoff THREADS=4 TOP_THREADS=4 CHECK_THREADS=4 SIGNOFF_THREADS=8
  signoff run signoff/gemm_tile.toml --release -j 8
  signoff run signoff/gemm.toml --release -j 8

The commit's flow and sources are those of the clean build of ``a9ac666`` (run
record "Clean build"); the commits between them change documents only.

Trial of the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~

Before the candidate was cut, both release runs were tried on the layouts of the
clean build of ``a9ac666``, each with its own out folder. Both gave SIGNOFF PASS,
the tile with 28 checks passed in 8 minutes 48 seconds and the top with 30 in 48
minutes (on six threads, beside the first half of the release run's build). The
release bars judged the same DRC windows as a normal run: 36 of the tile's 45 and
175 of the top's 875.

Verdicts
~~~~~~~~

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
~~~~~~~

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
~~~~~~~~~~~~~~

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
~~~~~~~~~~~

The release bars judge DRC on the same share of windows as a normal run, so the
windows that no draw reached (about 500 of the top's 875) stay unjudged. The hand-off views were built from this build with ``make
handoff`` and were judged by no check beyond those that sign-off makes on the
layouts.
