First synthesis
===============

Both levels were synthesized at the slow corner (SS, LVT and RVT, 889 ps) from
the first complete RTL, with registers kept as written. The top takes the tile as
a black box. Counts by unit come from a second build with module borders kept,
whose total equals the flat build's.

=========================  ==========  =====================================
unit                       cells       note
=========================  ==========  =====================================
tile: 32 MAC cells         13,757      430 a cell
tile: own logic and ring   1,123
**tile total**             **14,880**  2,864 registers, 2,161 um2, no SLVT
splitter (two lanes)       18,758      double staging, 2 x 896 flops a lane
rounder                    10,836      two seven-stage lanes and the FIFO
recombiner                 5,634       with the memory wrappers' registers
load                       4,250       input registers, scans, two banks
memory wrappers (6)        2,598       read registers next to the macros
feeders                    1,078
top's own logic, ring,     2,890
control
**top total**              **46,044**
=========================  ==========  =====================================

The engine thus holds about 46,000 + 8 x 14,900 = 165,000 cells after synthesis,
against about 208,000 in the requirements. The top is nearly three times the
requirements' 16,000 and 1.8 times the plan's 26,000 (review row R11): the
splitter lanes alone are as large as the plan's whole top, because each lane
stages 16 operands of 56 bits twice and recodes four operands a cycle. The
top's count stays under the size bar of 1.5 times 32,000 (48,000), with 4%
to spare, so the staging is a candidate for saving if the count grows.

``TILE_ROWS`` stays at 8. A tile of 8 rows has 14,880 cells, below the planned
24,000, and 8 is the largest value the architects allow, so it is the value
that comes nearest. Throughput scales with it.

Both levels meet 889 ps in synthesis's own estimate, the tile with 4 ps to
spare on B into the multipliers, where B fans out down eight rows.

Not checked here: SLVT share after placement, scan flops (swapped later).
