Top sign-off
============

The whole sign-off of ``gemm`` was run with ``--record`` on the top built from
commit ``a08266d`` (scan chains stitched, seam wires held straight, the rebuilt
power grid), after a whole run of the tile on its finished GDS in the default
report folder, which the top's levels check reads. The open-items list was empty.
The run took 38 minutes on eight cores and ended SIGNOFF PASS; the tile's run
ended SIGNOFF PASS as well.

Excerpt of the report::

  PASS  structure    6 of 6 items passed, 48 s
  PASS  crossings    5 of 5 items passed, 155 s
  PASS  equiv        6 of 6 items passed, 244 s
          note: compared only with scan_en = 0
  PASS  rtl          6 of 6 items passed, 246 s
  PASS  placement    4 of 4 items passed, 478 s
  PASS  slack        36 of 36 items passed, 531 s
          note: paths that touch fakeram7_256x256, fakeram_256x128, fakeregfile_64x64 are
          estimates: the timing views are typical only
          note: timed by the project's Liberty views as given, not flat: gemm_tile
  PASS  grid         7 of 7 items passed, 535 s
  PASS  lvs          7 of 7 items passed, 670 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells'
          pins, and no device was extracted
  PASS  power        4 of 4 items passed, 776 s
  PASS  ir           2 of 2 items passed, 1094 s
  PASS  clocks       16 of 16 items passed, 1108 s
  PASS  routing      6 of 6 items passed, 1612 s
  PASS  mutants      2 of 2 items passed, 1827 s
  PASS  drc          3 of 3 items passed, 2282 s
          note: the deck ran on 175 of the die's 875 windows; --seed draws others
          note: 120627 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS gemm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================  ==============================  ==============================
figure                    gemm_tile                       gemm
========================  ==============================  ==============================
setup, func, SS/TT/FF     +44.5 / +196.7 / +245.7 ps      +17.1 / +143.3 / +208.5 ps
hold, func, SS/TT/FF      +32.3 / +18.1 / +11.0 ps        +37.3 / +22.6 / +10.9 ps
setup, shift, SS/TT/FF    +1575.9 / +1707.7 / +1781.4 ps  +597.4 / +697.6 / +750.4 ps
hold, shift, SS/TT/FF     +32.3 / +18.1 / +11.0 ps        +37.3 / +22.6 / +10.9 ps
clock latency at SS       181 ps                          367 ps (own registers)
skew / port skew at SS    12.7 / 7.5 ps                   25.4 / 7.8 ps
clock slew at TT          34.2 ps                         32.9 ps
static drop, worst rail   0.47%                           1.41% (VSS; VDD 1.24%)
power at TT, workload     6.77 mW                         171.7 mW (154.7 mW in macros)
placed cells              16,794                          64,985 (164,381 with the tiles)
cell area                 2,556 um2                       9,845 um2
utilization               71.6%                           62.9% (with memories and tiles)
coverage, lines/branches  100% / 100%                     100% / 100%
mutants caught            87% (control 85%)               93% (control 100%)
DRC markers judged        0                               0
========================  ==============================  ==============================

The project's own checks on the same layouts (``make checks``) all pass:

=====================  ===================================================================
check                  result
=====================  ===================================================================
four-state             0 unknown control outputs in 3,764 clk and 323 ring_clk cycles
SLVT share             tile 0.0%, top 3.2% (limit 32%)
pin offset             0.000 um over 1,242 nets between neighbouring tiles
flat timing            every seam meets: worst setup +180.1 ps at SS, hold +25.6 ps at FF
skew and insertion     82.9 ps across the hierarchy (limit 100), 398.0 ps at tile flops
                       (limit 595), measured flat
scan shift             tile 5 chains of 2,864 flops, top 15 chains of 37,051 flops
=====================  ===================================================================

A second draw of the deck's windows (``--only drc --seed 2``) also passed, with
121,657 markers in 14 stock rules and none judged. What the runs leave open: each
draw judged a fifth of the die's windows, the
memories are black boxes with typical timing only, so their paths, power and drop
are estimates, and the top is timed with the tile's Liberty views, so paths inside
a tile are judged by the tile's own run and by the flat timing check. The SDC sets
no slew limit on clock paths, so no clock slew check of the project's own applies.
