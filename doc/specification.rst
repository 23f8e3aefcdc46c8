Boonville-GEMM specification
============================

Boonville-GEMM is the FP64 matrix engine of the accelerator, one of 32 on the die.
It computes C = A x B for a result tile of 2 x ``TILE_ROWS`` rows by 16 columns
over an inner dimension K = 64 by the Ozaki method: every operand is cut into seven
signed int8 slices, the slice products are summed exactly in int8 arrays, and the
partial sums are recombined in wide fixed point and rounded once to FP64. It is a
hard macro in ASAP7 at 1.125 GHz (889 ps) with two levels, the top ``gemm`` and
the tile ``gemm_tile``, which is hardened once and placed eight times in a 2 x 4
array. The ports, stream formats and registers are given in the interface
document; this document gives the function, the units and their timing, the
memories, the clocks and resets, and the floorplan.

This document describes version 1.2 of the engine. Version 1.1 changed the top's
floorplan and clock tree only (sections Clock tree of the top and Floorplan), and
version 1.2 adds the read-only REVISION register to the top's node as a
metal-only change of version 1.1's layout (section Revision register). The
function of the datapath, the ports and the tile are those of version 1.0.
Release 1.3, the 1.2 GHz grade, is version 1.2's function laid out anew for a
``clk`` period of 833 ps (section The 1.2 GHz grade).

``TILE_ROWS``, the MAC rows per tile, is a constant of the package ``gemm_pkg``
and is 8. It may lie between 6 and 8 and is never overridden at an instance.

Arithmetic
----------

The reference model ``model/gemm_model.py`` defines every result bit. The RTL is
bit-exact to it.

Operands
~~~~~~~~

An operand with sign s, biased exponent e and fraction f has the significand
m = 2^52 + f (m = f when e = 0) and the exponent e' = max(e, 1). An operand with
e = 2047 is special (an infinity or a NaN). The exponent scans give E_A(i), the
largest e' in row i of A, and E_B(j), the largest e' in column j of B, taken over
all 64 values of k, special operands included. The flags N_A(i) and N_B(j) are set
when row i or column j holds a special operand.

Alignment and recoding
~~~~~~~~~~~~~~~~~~~~~~

The splitter forms the aligned value X = (-1)^s ((2m) >> (E - e')), with E the
operand's row or column exponent and the bits shifted out dropped, so
abs(X) < 2^54. A special operand is aligned as if its fraction were zero; its results
are replaced later. X is taken as a 56-bit two's complement number with bytes
u_0 (most significant) to u_6, and recoded into seven digits D_0 to D_6 in
[-128, 127] with X = sum D_s 2^(8(6 - s)):

- c_6 = 0;
- for s = 6 down to 1: v = u_s + c_s (0 to 256), D_s = v - 256 when v >= 128,
  else v, and c_(s-1) = 1 when v >= 128;
- D_0 = u_0 taken as signed, plus c_0.

Since abs(X) < 2^54, abs(D_0) <= 64.

Products and weights
~~~~~~~~~~~~~~~~~~~~

The pairs (s, t) with s + t <= 6 are kept: 28 pairs in seven weights w = s + t.
For each weight, each element accumulates

  R_w(i, j) = sum over k = 0..63 and over s = 0..w of D_s(A(i, k)) D_(w-s)(B(k, j)).

At most 7 x 64 products of magnitude at most 2^14 are summed, so abs(R_w) < 2^23 and
the int32 accumulator cannot overflow.

Recombination
~~~~~~~~~~~~~

S(i, j) = sum over w of R_w(i, j) 2^(8(6 - w)), computed exactly. abs(S) < 2^70, so a
74-bit signed adder is exact; the sum is stored sign-extended in a 128-bit word.

Rounding
~~~~~~~~

The result is the real number S x 2^(E_A(i) + E_B(j) - 2104) rounded to FP64,
nearest with ties to even, with subnormal results and overflow to infinity. A zero
sum gives +0. A non-zero sum whose magnitude rounds to zero gives a zero of the
sum's sign. When N_A(i) or N_B(j) is set, the result is the default NaN
0x7FF8000000000000 instead. A finite sum that rounds to infinity sets the status
bit ``overflow``, except where the result is the default NaN. A special operand in
a used lane sets ``invalid``, whether or not the tile that computes with it is
enabled.

The result is not in general the correctly rounded product of A and B: the bits
that the alignment drops and the pairs with s + t > 6 are left out. It is exactly
the model's.

Units
-----

=============  ======  ==========================================================
unit           level   module
=============  ======  ==========================================================
load           top     ``gemm_load``: operand stream, raw memory writes, exponent
                       scans and special flags into two banks
splitter       top     ``gemm_splitter``, two ``gemm_split_lane`` (A and B)
A feeder       top     ``gemm_a_feeder``
B feeder       top     ``gemm_b_feeder``
tile           tile    ``gemm_tile`` with 32 ``gemm_mac_cell``
recombiner     top     ``gemm_recombiner`` with the eight sum memories
rounder        top     ``gemm_rounder``, two ``gemm_round_lane``
ring           both    ``gemm_ring_node``, ``gemm_top_ring``, ``gemm_tile_ring``,
                       ``gemm_status``
control        top     ``gemm_control``
wrappers       both    ``gemm_sram_256x256``, ``gemm_sram_256x128``,
                       ``gemm_regfile_64x64``, ``gemm_clock_gate``, ``gemm_sync``
=============  ======  ==========================================================

Load
~~~~

The load unit registers the operand stream at the ports and writes each beat into
the raw memories: A beat 4k + q to ``u_a_raw`` at address 4k + q, and B beat
4k + q to ``u_b_raw`` at address 4k + q. Unused A beats at ``TILE_ROWS`` < 8 leave
the addresses beyond ``A_BEATS_PER_K`` unwritten. As each beat arrives, it updates
the running maxima E_A and E_B and the flags N_A and N_B of the bank that belongs
to the tile: tile n uses bank n mod 2. It accepts beats only while the raw
memories are free (the previous tile's split has read them) and while the tile's
bank is free (the rounder has finished the tile that used it two tiles before).
When the last beat is written it reports the tile loaded.

Splitter
~~~~~~~~

The split of a tile starts when the tile is loaded and the previous tile's
products have ended, so the slice memories are free. For each k, each lane reads
the four raw words of that k (one a cycle), aligns and recodes its four operands a
cycle against E_A or E_B of the tile's bank, and gathers the 16 operands' seven
digits in a staging buffer. The staging buffer is double, so the seven slice words
of one k are written (four cycles: slices 0 to 3 into ``u_*_slice[0]`` and 4 to 6
into ``u_*_slice[1]``, two words a cycle) while the next k is read. The split takes
64 x 4 cycles plus its pipeline, about 260 cycles.

Feeders
~~~~~~~

The products of a tile start when its split has ended and the previous tile's
last result has been read from the sum memories. They run 1,792 cycles with no
gap: for w = 0 to 6, for s = 0 to w (t = w - s), for k = 0 to 63. In each cycle
the A feeder reads slice s of A at k and the B feeder slice t of B at k.

The A feeder sends bytes 0 to 7 of the A slice word (rows 0 to ``TILE_ROWS`` - 1)
to tile (0, 0) and bytes ``TILE_ROWS`` to 2 x ``TILE_ROWS`` - 1 to tile (1, 0) one
cycle later, each byte with its parity bit (the XOR of its bits, inverted when
``parity_test`` is taken for the tile) and the control bits: ``valid``, ``first``
(s = 0 and k = 0, the first product of a weight) and ``last`` (s = w and k = 63).

The B feeder sends bytes 4c to 4c + 3 of the B slice word, with parity, to tile
(0, c) c cycles later than column 0, through one register stage above each tile
column. Tile (1, c) takes B from the south pins of tile (0, c). An operand pair
therefore reaches tile (r, c) r + c cycles after it reaches tile (0, 0), and A and
B of one product always meet.

Tile
~~~~

The tile has 8 x 4 MAC cells. Every input is registered at the tile's edge: A, its
parity and control on the west, B and its parity on the north, and drain, reset,
ring and scan on their own sides. The registered A is broadcast across the four
MAC columns and passed east; the registered B is broadcast down the eight MAC rows
and passed south. A MAC cell registers the 16-bit product of its A and B bytes
with the control bits, then adds it into its 32-bit accumulator, or loads it on
``first``. On ``last`` it copies the final sum into its shadow register.

The shadows of a tile form two drain lanes of 16 registers: lane 0 holds MAC
columns 0 and 1, lane 1 columns 2 and 3. Within a lane, position p = 2i + j' holds
MAC row i and column 2 x lane + j'. Position 0 drives ``drain_out``; position 15
takes the lane's hop register, which takes ``drain_in``. Every position has a
valid bit. The lanes shift one position west each cycle while any position or the
hop register is valid; a shadow load sets all 16 positions valid. The hop register
is empty when its tile loads, and the tile east of it loads one cycle later, so
each tile boundary leaves two empty slots. A lane of a tile row thus delivers, west
of tile (r, 0), 64 valid results in the order tile 0 positions 0 to 15, tile 1,
tile 2, tile 3, with empty slots between, in 70 cycles.

A tile takes its enable at the first product that follows a cycle with no valid
product at its input. A disabled tile holds its MAC rows' clock gates closed and
loads zeros into its shadows on ``last``. The hop registers (A, B, control, drain,
reset, ring and scan) are never behind the enable.

The tile checks the parity of every A and B byte at its input registers in each
cycle in which the A control is valid, and sets its sticky ``a_parity`` and
``b_parity`` bits.

Recombiner
~~~~~~~~~~

The recombiner takes the four drain lanes west of tiles (0, 0) and (1, 0): lane
(r, l) is ``drain_out`` bits [32l+31:32l] of tile (r, 0). It counts the valid
results of each lane from the tile's first product: result n (0 to 63) of weight
w in lane (r, l) is element row ``TILE_ROWS`` x r + i and column 4c + 2l + j',
with n = 2 x ``TILE_ROWS`` x c + 2i + j' (16c + 2i + j' at 8 rows). The sum of that element is at address n of the lane's two sum
memories ``u_sum[2(2r + l)]`` (bits 63:0) and ``u_sum[2(2r + l) + 1]`` (bits
127:64). For w = 0 the recombiner writes R_0 x 2^48; for later weights it reads
the sum, adds R_w x 2^(8(6 - w)) and writes it back. Each address is touched once a
weight and weights are at least 128 cycles apart, so the read-modify-write has no
hazard. When every lane has written its 64th result of weight 6, the tile is
recombined.

Rounder
~~~~~~~

The rounder starts when a tile is recombined. It sends the result beats in order,
two elements a cycle: for beat b = 4 x row + q, with row = ``TILE_ROWS`` x r + i,
it reads in its first cycle column 4q of lane (r, 0) and column 4q + 2 of lane
(r, 1), and in its second cycle columns 4q + 1 and 4q + 3. It scales, rounds and
packs each element against E_A, E_B, N_A and N_B of the tile's bank, and stalls on
``res_tready`` without loss. A result tile takes 128 cycles with no back-pressure.
When it has read the last element, the sum memories and the tile's bank are free.

Control
~~~~~~~

The control unit keeps the tiles in order and starts each stage when its
resources are free:

============  ==================================================================
stage         starts when
============  ==================================================================
load n        the raw memories are free (split n - 1 has ended) and bank n mod 2
              is free (rounding of tile n - 2 has read its last element)
split n       load n has ended and the products of tile n - 1 have ended
products n    split n has ended and rounding of tile n - 1 has read its last
              element
rounding n    the recombination of tile n has ended
============  ==================================================================

Revision register
~~~~~~~~~~~~~~~~~

Release 1.2 adds REVISION to the top's node: address 0x4, read-only, value 0x0102
(major release 1 in bits 15:8, minor release 2 in bits 7:0). It is one more item of
the node's read multiplexer in ``gemm_top_ring``, with ``TOP_REVISION`` and
``REVISION`` in ``gemm_pkg``, and adds no register. A write to it is ignored and
answered with 0x0102, and no access to it raises a status bit. Releases 1.0 and 1.1
read 0 at 0x4. Release 1.2 is a metal-only change of release 1.1's finished top, so
its RTL and testbench are a patch (``eco/revision.patch``) that make applies to a
copy of the sources, and the released files stay as they are.
The 1.2 GHz grade (release 1.3) is a new layout of release 1.2's function, so its
REVISION reads 0x0103 (minor release 3), and a write to it is answered with 0x0103.

Schedule and throughput
-----------------------

In the steady state with no back-pressure, the split of tile n + 1 starts when the
products of tile n end, and overlaps the last drain and the rounding of tile n,
which end about 205 cycles later. The products of tile n + 1 start when its split
ends. The load of tile n + 2 (512 beats) overlaps the products of tile n + 1. The
interval between tiles is about 260 + 1,792 + 20 = 2,070 cycles, against the
2,450 required, and the first tile takes about 2,800 cycles. The interval is
counted between the transfers of consecutive tiles' last result beats, and the
first tile's cycles from the transfer of its first operand beat to that of its last
result beat. The RTL takes 269 cycles for a split, and the bench's sustained
workload measures an interval of 2,066 cycles and 2,802 cycles for the first tile
at 8 rows.

Memories
--------

=============  ====================  =======================================================
instance       macro                 word
=============  ====================  =======================================================
u_a_raw        fakeram7_256x256      address 4k + q: the A beat of k and q, as received
u_b_raw        fakeram7_256x256      address 4k + q: the B beat of k and q, as received
u_a_slice[0]   fakeram_256x128       address 64s + k, s = 0 to 3: byte i is D_s(A(i, k))
u_a_slice[1]   fakeram_256x128       address 64(s - 4) + k, s = 4 to 6
u_b_slice[0]   fakeram_256x128       address 64t + k, t = 0 to 3: byte j is D_t(B(k, j))
u_b_slice[1]   fakeram_256x128       address 64(t - 4) + k, t = 4 to 6
u_sum[0:7]     fakeregfile_64x64     lane (r, l) in u_sum[2(2r + l)] (low) and [2(2r + l) + 1]
                                     (high), address n as in the recombiner
=============  ====================  =======================================================

Each macro stands behind its wrapper, ``gemm_sram_256x256``, ``gemm_sram_256x128``
or ``gemm_regfile_64x64``. A wrapper registers the macro's read data, so read data
is valid two cycles after the cycle in which the address is presented. Writes
replace the word.

Clocks and resets
-----------------

``clk`` (889 ps) clocks the datapath, the 14 macros and each tile's ``clk`` pin.
``ring_clk`` (10 ns, asynchronous) clocks the ring, the top's node and each tile's
node. Every register that the ring reads or writes is in the ``ring_clk`` domain.
Only single-bit levels cross, through two-flop synchronizers (``gemm_sync``):
``ENABLE`` and ``parity_test`` into ``clk``, sticky status and the clear
acknowledge into ``ring_clk``, and the clear request into ``clk``.

Every register has a synchronous reset or none. ``rst_n`` and ``ring_rst_n`` are
synchronized at the top. Each synchronized reset is registered once a tile hop and
travels with its data: the top drives ``rst_in`` and ``ring_rst_in`` of tiles
(0, 0) and (1, 0) from registers, and each tile drives ``rst_out`` and
``ring_rst_out`` to its east neighbour from its own reset register. A reset
reaches tile column 3 about eight cycles after the pin.

Clock gates (``gemm_clock_gate`` on the kit's ICG, test enable on ``scan_en``) sit
on every MAC row, the shadow lanes, the feeders, the splitter, the recombiner, the
rounder and the ring nodes. Each gate is also open while its domain's reset is
asserted, so a synchronous reset reaches every register behind it.

Clock tree of the top
~~~~~~~~~~~~~~~~~~~~~

The skew across the hierarchy is the spread of the ``clk`` arrivals at SS over
every flop of both levels and the 14 memories' clock pins, each taken midway
between its early and late arrival. It is at most 100 ps, and from version 1.1 at
most 90 ps, which leaves 10 ps for later changes. The 90 ps is split into parts
that add up: every memory clock pin arrives 55 to 65 ps before the mean arrival at
the flops (the top's own, the port registers and the tile flops alike), and no flop
more than 25 ps after that mean. The lead keeps the memories' inputs, each with a
50 ps hold check, out of hold repair, so hold into every memory input is read at FF
whenever the lead changes. The tile's own tree is frozen with its layout.

The top's tree grows from a BUFx24 in the feeder gap at the die's mid-height, which
takes every load of the clock pin. Each tile clock pin has a feed buffer just north
of it, and a delay buffer ahead of the feed lands the tile's flops at the mean
arrival of the top's flops, those of tile column 0 8 ps later, since their scan
inputs cross the west leg on a port budget. Each memory has a clock driver of its
own, hung on the register tree at a net early enough and followed by line buffers,
sized to land its clock 61 ps before the flop mean as the tree stage estimates it;
on the routed wires the ECO resizes any driver whose lead lies more than 2 ps from
60 ps. The project's flat timing check judges the skew, the leads and the latest
flop, and reports the arrivals of each class at SS and FF.

Modes
~~~~~

=====  ==================================  =========
mode   clocks                              scan_en
=====  ==================================  =========
func   ``clk`` 889 ps, ``ring_clk`` 10 ns  0
shift  both 10 ns                          1
=====  ==================================  =========

Tile pins
---------

======  =======================================================================
edge    pins (``TILE_ROWS`` = 8)
======  =======================================================================
west    ``a_in_data[63:0]``, ``a_in_parity[7:0]``, ``a_in_ctrl[2:0]``,
        ``drain_out_data[63:0]``, ``drain_out_valid[1:0]``, ``rst_in``,
        ``ring_in_data[15:0]``, ``ring_in_valid``, ``ring_rst_in``,
        ``ring_back_out_data[15:0]``, ``ring_back_out_valid``, ``scan_in[3:0]``,
        ``ring_scan_in``, ``scan_en_in``
east    ``a_out_data[63:0]``, ``a_out_parity[7:0]``, ``a_out_ctrl[2:0]``,
        ``drain_in_data[63:0]``, ``drain_in_valid[1:0]``, ``rst_out``,
        ``ring_out_data[15:0]``, ``ring_out_valid``, ``ring_rst_out``,
        ``ring_back_in_data[15:0]``, ``ring_back_in_valid``, ``scan_out[3:0]``,
        ``ring_scan_out``, ``scan_en_out``
north   ``b_in_data[31:0]``, ``b_in_parity[3:0]``, ``clk``, ``ring_clk``
south   ``b_out_data[31:0]``, ``b_out_parity[3:0]``
======  =======================================================================

``a_in_ctrl`` is {``last``, ``first``, ``valid``}. ``a_in_data`` byte i is MAC row
i, ``b_in_data`` byte j is MAC column j. ``rst_in`` and ``ring_rst_in`` are active
high. Every east pin lies on the same layer and track as its west partner, and
every south pin as its north partner. ``scan_en_in`` passes to ``scan_en_out``
through buffers only.

At the top, tile (r, 3)'s ``ring_out`` returns into its own ``ring_back_in``,
``drain_in`` of tile (r, 3) is tied to zero, and tile (0, 0)'s
``ring_back_out`` feeds tile (1, 0)'s ``ring_in``.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile input goes to a register at the tile's edge and every output comes
from one, so a seam path runs from a port register of one tile to a port register
of its neighbour within one ``clk`` cycle. Of the 889 ps, 27 ps of setup
uncertainty and 30 ps of skew between adjacent tile clocks are set aside, and the
remaining 832 ps are split equally: each tile has 416 ps between a pin and its
port register. The tile's constraints therefore give every ``clk`` input and
output a delay of 889 - 416 = 473 ps, counted from the mean clock arrival at the
tile's registers. The longest seam paths, about 150 ps east to west (55 um) and
270 ps north to south (108 um) at SS, lie almost wholly in the tile that passes A
or B across itself, and fit in its 416 ps. In ``shift`` the same rule gives
(10,000 + 57) / 2 = 5,029 ps.

Hold is at risk at FF on the drain and scan hops, whose registers stand at the
tile edges. Their ports have a minimum delay of -27 ps, which with the 8 ps of
hold uncertainty asks each tile for 35 ps beyond the register's hold time between
pin and register, so that two tiles cover the 30 ps of skew between adjacent
clocks. The other ``clk`` ports have a minimum delay of 0, since their seam paths
cross a whole tile. The ``ring_clk`` ports take the engine's ring budget of 4 ns
each way. Every input is driven by BUFx2_ASAP7_75t_R, and every output carries
5 fF.

Size
----

``TILE_ROWS`` is 8. The first synthesis (run record "First synthesis") gives
14,880 cells a tile and 46,044 cells of the top's own logic, about 165,000 in all
after synthesis. A tile of 8 rows is below the planned 24,000 cells and 8 is the
largest value allowed, so 8 comes nearest. The top is larger than planned because
each splitter lane stages 16 operands of 56 bits twice and recodes four operands a
cycle (about 9,300 cells a lane); the rounder's two seven-stage lanes take about
10,800.

The planned size of each level is the measured one. Placed cells are counted
without fill, tap, decap and spare cells, the same way at both levels
(``make cell-count``). Version 1.1 changes only the top's layout; its figures come
from the release run of version 1.1, those of 1.0 from its release build, both
counted by the classes of version 1.1, which count the memory clock lines as clock
tree cells (1.0's records counted its ten among the synthesized cells):

==============================  ========  ===============  ===============
cells                           tile      top, 1.1 (1.0)   engine, 1.1
                                                           (1.0)
==============================  ========  ===============  ===============
from synthesis                  14,727    44,866 (45,883)  162,682
                                                           (163,699)
port buffers                    436       546 (555)        4,034 (4,043)
clock tree                      109       534 (776)        1,406 (1,648)
timing and slew repair          588       17,088 (13,769)  21,792 (18,473)
hold buffers                    1,189     2,945 (2,300)    12,457 (11,812)
placed cells                    17,049    65,979 (63,283)  202,371
                                                           (199,675)
==============================  ========  ===============  ===============

The synthesis row holds the tie cells and the buffers at the ends of the scan
chains. The engine has about 202,000 placed cells, near the estimate of 208,000.
The sign-off command's figure for all levels counts something else: the
synthesized cells of the top's own logic and of eight tiles with buffers and tie
cells left out, 164,213 (45,229 + 8 x 14,873) in the clean build of 1.0. The placed
count is higher by the cells that the layout adds, chiefly the top's repair buffers
on the long nets of the west leg and the hold buffers of both levels. Version 1.1
packs the same logic into a smaller outline, and the top's repair cells rose by
3,319 and its hold buffers by 645 (run record "Floorplan study of release 1.1").

Floorplan
---------

The tile is floorplanned at 60% utilization, which gives a core of 42.8 x 84.2 um
and a die of 43.848 x 85.320 um. Its height over its width follows its eight MAC
rows over four columns. East pins stand on their west partners' M4 tracks and
south pins on their north partners' M5 tracks; ``clk`` and ``ring_clk`` enter at
the middle of the north edge. The tile routes on M1 to M6, with rails on M1 and
M2, straps on M5 and M6 and its supply pins on M6.

The top's die is 348.192 x 206.550 um (71,919.1 um2) from version 1.1; version 1.0's
was 348.192 x 244.620 um (85,174.7 um2). The tiles stand in R0 at the southeast
corner, 5.4 um apart in a row, 8.2 um between the rows, and 5.4 um and 5.2 um from
the east and south edges, so each channel holds only the straight nets between
paired pins. The west leg holds, from the south edge up: the A slice memories on
the south edge, facing each other across a 25 um channel that holds the A lane's
writes and the A feeder and opens east onto tile (1, 0); 5.4 um above them, the raw
memories (facing each other across a 15 um channel) beside the B slice memories,
whose channel holds the B lane; and the load unit's strip, 32 um under the north
edge, beneath the operand pins. West of the A slices the eight sum memories stand
in two rows of two lanes, each lane's two halves facing each other across the
channel where the recombiner reads and writes that lane, and the rounder keeps the
west edge beside the result pins. The die's height is that of the tile array with
a 22 um strip above it, which holds the B feeder stages, each in a region above its
tile column, and the clock feeds of tile row 0. Version 1.0 stacked the sum
memories and the recombiner under the A slices, and the leg's stack set a height
of 244.6 um; the plan's arrangement that moved the load unit over tile column 0
instead was laid out too and failed detailed routing (run record "Floorplan study
of release 1.1").

Operand pins are on the north edge over the raw memories, the clock and reset pins
on the north edge over the feeder gap; result, ring and scan input pins on the west
edge, the scan inputs of the chains through tile row 0 that lie nearer the load
unit's strip in that strip's part of the edge and the others in the band gap; scan
outputs on the east edge, on the tracks of the tile pins that drive them. Eleven
routing blockages in bands keep 33.4% of the M7 tracks free for the chip's buses;
they keep the x positions and widths of version 1.0 and only end at the new height.
The grid has straps on M5, M6, M8 and M9, and each memory has M5 straps of its own
joined to M6. Six M9 straps stand in each space between two bands and carry the
supply pins, and the stacks from M6 to M9, those onto the tiles' M6 supply pins
among them, stand outside the bands. The top's share of the static drop is 2.0% of
the supply, and the tile's 1.0%.

Targets of version 1.1: a die area of the top of at most 76,650 um2, 10% under
version 1.0's (the locked goal of 85,175 um2 stays the ceiling); the skew across the
hierarchy at most 90 ps, split as the section Clock tree of the top gives; and every
target of version 1.0 still met at both levels.

Both levels carry spare gates for metal-only changes. They stand in identical
groups of nine RVT gates (two NAND2x1, two NOR2x1, two INVx1, one BUFx2, one AO21x1
and one OA21x2) beside one TIELOx1, which ties every input of its group low, and
their outputs are open. The groups are placed after global placement on a grid
over the rows where standard cells may stand, one group in every grid cell that
has room for it. The tile's grid divides its core into 3 x 6 cells of 14.256 x
14.04 um and holds 18 groups. The top's grid has a pitch of 27.54 um, and in
version 1.1 62 of its cells (75 in 1.0) have room for a group in the west leg, the
strip above the array and the east margin, never over a memory, a tile, a blockage
or a channel between tiles. That makes 162 spare gates in the tile and 558 in the
top, about 1% of each level's own cells. No register of the finished tile lies
farther than 13.8 um from a group (run record "Clean build"), and none of the
finished top of version 1.1 farther than 26.7 um, measured as the sum of the
distances along x and y (run record "Release run"). There are no spare flip-flops.


RTL freeze
----------

The RTL is frozen at commit ``657ffbb``, the last change to ``rtl/``; both levels
pass sign-off built from it. A later change to the RTL needs a reason from a
report, a review or a failing test.

At freeze the top's die outline was 348.192 x 244.620 um, with a core of
346.464 x 243.540 um, set by the tile array and the memories of the west leg rather
than by a utilization target; the finished layout of version 1.0 filled 62.9% of
that core (run record "Clean build"). Version 1.1 keeps the RTL and the tile and
changes the outline to 348.192 x 206.550 um, with a core of 346.464 x 205.470 um,
set by the tile array with the strip above it. In its finished layout the memories
and tiles take 43,005 um2 and the standard cells 9,980 um2, which fill 74.7% of
the core (run record "Release run"). The tile's die is 43.848 x 85.320 um, from 60%
utilization at the floorplan, and the finished tile fills 72.3% of its core. The
locked goals hold the die areas to 85,175 um2 and 3,742 um2; the outlines of
version 1.1 meet them at 71,919.1 um2 and 3,741.1 um2, and the top meets the target
of version 1.1, 76,650 um2.

The 1.2 GHz grade
-----------------

Release 1.3 is a faster grade of the engine. It closes release 1.2's function at
833 ps (1.2 GHz) at SS, 0.63 V, 100 C, with 5% OCV and release 1.2's uncertainties,
and it takes release 1.2's place on the die without a change to the chip's routes.
The top's outline, every pin with its direction, layer and track, the pin order,
the M7 bands and the shapes of both supply nets are therefore those of release 1.2.
The tile keeps release 1.0's outline (43.848 x 85.320 um), its pins and their
pairing, so every seam stays straight. Inside these outlines the cells are placed,
sized and routed anew, and the top's memories keep arrangement B.

==============  ========================  ================================================
level           build folder              starts from
==============  ========================  ================================================
gemm_tile_1200  ``build/gemm_tile_1200``  release 1.0's synthesized tile netlist, at 60%
                                          in release 1.0's outline
gemm_1200       ``build/gemm_1200``       the grade's RTL synthesized with release 1.2's
                                          settings, with every pin placed from release
                                          1.2's pin order
==============  ========================  ================================================

Each level has its own locked limits, constraints and sign-off configuration. The
clocks, modes and port names are those of release 1.2. The grade's RTL is release
1.2's with REVISION at 0x0103 (section Revision register), made by applying release
1.2's patch and the grade's own patch to a copy of the sources in
``build/gemm_1200/src``. The top is synthesized at 889 ps with the tile as a black
box under release 1.2's tile timing, as for release 1.2, so that its size stays
release 1.2's and 833 ps is closed in the layout. Both levels run the released
stage scripts in a copy of the flow (``build/gemm_1200/flow``) that holds the
grade's constraints under the released names and lists SLVT as a third flavour.
The project's checks of the grade write to ``build/checks_1200`` and its hand-off
views to ``build/handoff_1.3``. Releases 1.1 and 1.2 build as before.

An RTL change is made in the grade only where a placed or routed report shows a
path that placement, sizing, SLVT and the clock tree cannot close. It is a patch of
its own, applied to the copy, and keeps every cycle count of this specification. A
tile RTL change would be floorplanned again at 60% and grow in height only, into
the strip above the array, because the top's width leaves about 0.8 um.

Clocks and seams
~~~~~~~~~~~~~~~~

=====  ==================================  =========
mode   clocks                              scan_en
=====  ==================================  =========
func   ``clk`` 833 ps, ``ring_clk`` 10 ns  0
shift  both 10 ns                          1
=====  ==================================  =========

The crossings between the clocks and the wires of ``rst_n`` and ``ring_rst_n`` are
bounded to one ``clk`` period, 833 ps.

The tile's seam budget follows the rule of the section Tile port budgets. Of the
833 ps, 27 ps of setup uncertainty and 30 ps of skew between adjacent tile clocks
are set aside, and each tile keeps half of the remaining 776 ps, 388 ps, between a
pin and its port register. Every ``clk`` input and output of the tile therefore
has a delay of 833 - 388 = 445 ps. The longest seam paths, about 150 ps east to
west and 270 ps north to south at SS, fit within 388 ps. The minimum delays of the
drain and scan hops (-27 ps) and the budgets of ``shift`` are unchanged.

Ports of the top
~~~~~~~~~~~~~~~~

The budgets of the streams and the ring stay in ns, since they stand for wire
across the die and to the next unit, which does not shrink with the clock. The
operand stream's 445 ps leave 833 - 445 - 27 = 361 ps inside the engine, and the
result stream's 355 ps leave 451 ps. The ring ports keep 4 ns each way.

In ``func`` the scan inputs and outputs take 355 ps, where release 1.2 gave them
the operand stream's 445 ps. In that mode ``scan_en`` is low, so a scan input
reaches only the unselected input of its chain's first scan multiplexer and a scan
output carries no data. Their budget is therefore the engine's own and not the
chip's. The scan inputs enter on the west edge and take that edge's budget, the
result stream's 355 ps. The scan outputs take the same, because the top's own
chains run from registers in the west leg to the east edge, across the die. On
445 ps, release 1.2's layout timed at 833 ps missed by 49.8 ps at the scan inputs
and by 22.2 ps at the scan outputs, and no cell lever was left on either path (run
record "Release 1.2 at 833 ps"). In ``shift`` the scan ports keep 4 ns.

SLVT and power
~~~~~~~~~~~~~~

SLVT is capped at 32% of the placed cells at each level. Release 1.2's layout reads
SLVT at the top only and uses it for 3.0% of the top's cells and none of the
tile's. The grade's copy of the flow reads it at both levels. SLVT is faster at FF
as well, so the grade's hold at FF and its hold buffers are read on every layout.
``make grade-slvt-report`` gives each level's SLVT cells by kind and the leakage at
SS, 0.63 V, 100 C, summed from the kit's Liberty files, beside release 1.2's.

Power is held, part by part, to release 1.2's energy per result with 5% of margin,
on the bench's sustained workload at TT. A tile may draw 6.762 x 1200 / 1125 x
1.05 = 7.57 mW and the top's own logic 17.5 x 1200 / 1125 x 1.05 = 19.6 mW. The
memories' 100.5 mW (estimates) scale with the clock to 107.2 mW, which no lever of
the layout changes, so the engine may draw 107.2 + 8 x 7.57 + 19.6 = 187.4 mW. The
top's own share is taken from sign-off's power report by ``make
check-power_share``.

Every other target of release 1.2 stays: scan shift at 100 MHz, the skew across
the hierarchy within 90 ps with the split of the section Clock tree of the top,
at most 595 ps of insertion at the tile flops, the drop shares of 1.0% in the tile
and 2.0% in the top, and a result tile interval of at most 2,450 cycles.

Release 1.4: power recovery
---------------------------

Release 1.4 is release 1.2's function at 889 ps with less power in the logic. It
takes release 1.2's place on the die as the grade does: the top's outline, every
pin with its direction, layer and track, the pin order, the M7 bands and the
shapes of both supply nets are release 1.2's, and the tile keeps release 1.0's
outline and pins. Release 1.2's constraints stay exactly, the port budgets, the
scan budgets in ``func`` and the exceptions included, so the grade's changes to
them do not apply.

=============  =======================  ==================================================
level          build folder             starts from
=============  =======================  ==================================================
gemm_tile_lp   ``build/gemm_tile_lp``   release 1.0's synthesized tile netlist, at 60% in
                                        release 1.0's outline
gemm_lp        ``build/gemm_lp``        release 1.4's RTL synthesized with clock gates on
                                        the RTL's enables, with every pin placed from
                                        release 1.2's pin order
=============  =======================  ==================================================

The RTL is release 1.2's with REVISION at 0x0104 (section Revision register) and one
change in the load unit, made by applying release 1.2's patch, release 1.4's
REVISION patch and the patches in ``lp/rtl`` to a copy of the sources in
``build/gemm_lp/src``. make stops when the copy's testbench, model or cases differ
from release 1.2's in any line but the expected REVISION value, or when a patch in
``lp/rtl`` names a file outside ``rtl/``.

Operand word
~~~~~~~~~~~~

The load unit's port register takes ``op_tdata`` only in a cycle with
``op_tvalid`` and ``op_tready`` both high, and the raw memories' write register
takes it only in the cycle after, when the beat is accepted. In every other cycle
both hold their word. Release 1.2 loaded both in every cycle, although the word is
used only in the cycle after a transfer, so the change alters no output and no
cycle count. ``make trace-compare`` holds every output port of ``gemm`` to release
1.2's on both edges of both clocks in every bench run, and ``make
lp-holds-forced-high`` does so with both holds forced high.

Clock gates
~~~~~~~~~~~

Synthesis turns each enable of the top's RTL that holds 8 bits or more into clock
gates (``ICGx1_ASAP7_75t_R``), with at most 64 bits behind a gate. The gates are
found on the RTL's own enables, so none adds a condition. Their test enables take
``scan_en``, as those of ``gemm_clock_gate`` do, so every chain shifts in
``shift``. The tile has no such enable and keeps release 1.0's netlist.

Layout
~~~~~~

Both levels run the released stage scripts in a copy of the flow
(``build/gemm_lp/flow``) with release 1.2's constraints. The copy differs in these
settings, each in ``flow/lp.mk``:

==========================  =============================================================
setting                     value
==========================  =============================================================
clock tree buffers          LVT BUFx4, BUFx6f and BUFx8, with a BUFx12f root
price of power              10% of area for 1% of power in the tile, 3% in the top, in
                            placement and repair
scan inputs into tile       ``scan_in[0]`` to ``scan_in[7]`` routed on M5 and M6 from their
column 0                    west pins
tile scan input hold        hold buffers between a tile's scan input and its chain's first
                            register removed while that register keeps 5 ps of hold at FF
threshold swaps             LVT cells of the tile with more than 60 ps of setup slack take
                            RVT, while the tile's worst setup slack keeps 15 ps
tile clock feeds            aimed again on the routed wires at the top's ECO stage, each
                            tile's flops at the flop mean (column 0 8 ps later) within 3
                            ps, by resizing, inserting or removing the delay buffer ahead
                            of the feed or resizing the feed; the memory clock drivers are
                            then sized to the resulting mean from every buffer of BUFx2 to
                            BUFx16f in RVT and LVT
==========================  =============================================================

The scan inputs into tile column 0 enter on the west edge, about 195 um of wire
from the tiles' own scan pins, and each tile pads its scan inputs with hold buffers
for the -27 ps hop between tiles, which the first tile of each row does not need
from the top. On 445 ps in ``func`` that class met by only 4.2 ps in release 1.2.

Power
~~~~~

On the bench's sustained workload at TT, a tile may draw at most 6.762 mW and the
top's own logic at most 17.465 mW, release 1.2's figures, and the eight tiles and
the top's own logic together at most 64.405 mW, 10% under release 1.2's 71.561 mW.
The memories keep release 1.2's accesses and their figure is reported, so the
engine may draw at most 100.515 + 64.405 = 164.92 mW. Leakage at SS, 0.63 V, 100 C
may not exceed release 1.2's 93.3 uW a tile and 414.6 uW in the top's own cells.
``make lp-checks`` takes the top's own share and the sum of the logic from
sign-off's power report of both levels.

Every other target of release 1.2 stays at 889 ps, with the grade's checks: setup
at SS and hold at FF in both modes, the seams and the whole design's flat timing,
the skew across the hierarchy within 90 ps with its split, at most 595 ps of
insertion, the port registers within 30 ps, the drop shares of 1.0% and 2.0%, SLVT
at most 32% of each level, pin offset 0, the channels, the M7 bands and a result
tile interval of at most 2,450 cycles.
