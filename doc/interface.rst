Boonville-GEMM interface
========================

The engine `gemm` takes the operands of one result tile on an AXI4-Stream, computes
C = A x B in FP64 by the Ozaki method described in the specification, and returns C
on a second AXI4-Stream. Configuration, per-tile enables and status are reached over
a register ring on its own clock. This document gives everything that is seen at the
ports and in the registers. The figures assume ``TILE_ROWS`` = 8 unless a formula is
given.

Ports
-----

======================  =====  =====  ==========  ====================================================
port                    dir    width  clock       function
======================  =====  =====  ==========  ====================================================
clk                     in     1                  core clock, 1.125 GHz
rst_n                   in     1      async       core reset, active low, synchronized to ``clk``
op_tdata                in     256    clk         operand beat, four FP64 values
op_tvalid               in     1      clk         operand beat valid
op_tlast                in     1      clk         last beat of a tile's operands
op_tready               out    1      clk         operand beat accepted when high with ``op_tvalid``
res_tdata               out    256    clk         result beat, four FP64 values
res_tvalid              out    1      clk         result beat valid
res_tlast               out    1      clk         last beat of a result tile
res_tready              in     1      clk         result beat taken when high with ``res_tvalid``
ring_clk                in     1                  ring clock, 100 MHz, asynchronous to ``clk``
ring_rst_n              in     1      async       ring reset, active low, synchronized to ``ring_clk``
ring_in_data            in     16     ring_clk    ring flit in
ring_in_valid           in     1      ring_clk    ring flit in valid
ring_out_data           out    16     ring_clk    ring flit out
ring_out_valid          out    1      ring_clk    ring flit out valid
scan_en                 in     1      static      scan shift enable, 0 in functional mode
scan_in                 in     12     clk         scan chain inputs of the ``clk`` domain
scan_out                out    12     clk         scan chain outputs of the ``clk`` domain
ring_scan_in            in     3      ring_clk    scan chain inputs of the ``ring_clk`` domain
ring_scan_out           out    3      ring_clk    scan chain outputs of the ``ring_clk`` domain
======================  =====  =====  ==========  ====================================================

Every output is driven by a register. Both streams follow the AXI4-Stream rules: a
beat transfers in a cycle in which valid and ready are both high, and a valid beat
and its data are held until it transfers. ``rst_n`` holds ``op_tready`` and
``res_tvalid`` low. Both can still be high at the first four rising edges of
``clk`` after ``rst_n`` falls (five where the synchronizer resolves late), so a
beat can transfer at any of them, and they are low after the last of these until
the reset ends. ``op_tready`` rises within eight ``clk`` cycles after ``rst_n``
rises. ``ring_rst_n`` makes the ring drop its flits (section Resets).

Operand stream
--------------

A tile's operands are A (2 x ``TILE_ROWS`` rows by 64) and B (64 by 16), sent as
``TILE_BEATS`` = 64 x ceil(``TILE_ROWS``/2) + 256 beats: 512 at 8 and 7 rows, 448
at 6. Lane l of a beat occupies ``op_tdata[64l+63:64l]`` and holds one FP64 value.

===========  ================================  =================================
beats        order                             lane l of beat q within k
===========  ================================  =================================
A            k = 0 to 63, then q ascending     A(4q + l, k)
B            k = 0 to 63, then q = 0 to 3      B(k, 4q + l)
===========  ================================  =================================

At ``TILE_ROWS`` = 8, A beat number 4k + q and B beat number 256 + 4k + q. At
``TILE_ROWS`` = 7, the last A beat of each k carries rows 12 and 13 in lanes 0
and 1, and lanes 2 and 3 are ignored. At 6, A has three beats per k.

The engine frames tiles by count. ``op_tlast`` is expected on the last beat of a
tile and nowhere else. A beat with ``op_tlast`` high that is not the last one, and a
last beat with ``op_tlast`` low, set the status bit ``protocol``. The framing is not
changed by either: the tile still ends at its last beat by count.

The engine accepts the next tile's operands while it computes the current one. It
holds ``op_tready`` low while its raw operand memories or its idle bank of
exponents are in use, so back-pressure on the result stream eventually holds the
operand stream too.

Result stream
-------------

A result tile is ``RESULT_BEATS`` = 2 x ``TILE_ROWS`` x 4 beats (64 at 8 rows) in
row-major order. Beat b = 4 x row + q holds C(row, 4q + l) in lane l.
``res_tlast`` is high on the last beat of each result tile. Results leave in the
order in which their tiles' operands arrived.

Each result is the FP64 value of the model: the exact fixed-point sum of the
retained slice products, scaled by the row and column exponents and rounded once
to nearest, ties to even, with subnormal results, signed zero and overflow to
infinity. A row of A or a column of B that holds an infinity or a NaN makes every
result in that row or column the default NaN (``0x7FF8000000000000``).

Register ring
-------------

The ring carries 16-bit flits with a valid bit and has no back-pressure. A packet
is two flits on consecutive ``ring_clk`` cycles with valid high: a header and a
data flit. Each node registers the ring once, so a flit takes one ``ring_clk``
cycle a node. After a reset, and after any cycle with valid low, a node takes the
next valid flit as a header, and the flits then alternate between header and data
while valid stays high.

==========  ========================================================================
bits        header field
==========  ========================================================================
15:14       type: 0 read request, 1 write request, 2 read response, 3 write response
13:10       node: the number of nodes still to pass before the target
9:4         reserved, passed on unchanged
3:0         register address within the node
==========  ========================================================================

The nodes are numbered in ring order: 0 is the top's node, and tile (r, c) is node
1 + 4r + c. A node that receives a request whose node field is 0 is its target:
it performs the access and sends the packet on as a response, with the node field
0. A node that receives a request with a non-zero node field decrements the field
and passes the packet on. Responses pass every node unchanged. A request to node 9
or above leaves the ring as a request with its node field reduced by 9.

For a read, the data flit of the request is ignored and the data flit of the
response holds the register's value. For a write,
the register is written with the data flit, and the response's data flit holds
the register's value after the write. Reserved bits read as 0 and ignore writes.
An address that a node does not map reads as 0 and ignores writes; the response is
still sent.

A flit takes 19 ``ring_clk`` cycles from ``ring_in`` to ``ring_out``: the top's
input register and node, the four nodes and four back-path registers of each tile
row, and the top's output register. Packets may follow each other with no gap.

Top node registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ========  ======  =========  ===================================================
address  name      access  reset      bits
=======  ========  ======  =========  ===================================================
0x0      ID        RO      0xB0E1     engine identification
0x1      CONFIG    RW      0x0000     bit 0 ``parity_test``: invert the parity that the
                                      feeders write
0x2      STATUS    RO      0x0000     bit 0 ``protocol``, bit 1 ``invalid``, bit 2
                                      ``overflow``, sticky
0x3      CLEAR     RW      0x0000     bit 0 ``request``: write 1 to clear STATUS; reads
                                      as 1 until the clear has completed; bit 1
                                      ``acknowledge`` (RO)
0x4      REVISION  RO      0x0102     release of the engine, from release 1.2: bits 15:8
                                      major (1), bits 7:0 minor (2)
=======  ========  ======  =========  ===================================================

REVISION is new in release 1.2. Releases 1.0 and 1.1 do not map address 0x4 and
read 0 there, so software takes 0 as release 1.0 or 1.1. A write to REVISION is
ignored and its response carries 0x0102. No access to it raises a status bit, and
addresses 0x5 to 0xF of node 0 still read 0.
The 1.2 GHz grade (release 1.3) has the same register, which reads 0x0103 (minor
release 3 in bits 7:0), and a write to it is answered with 0x0103. In release 1.4
it reads 0x0104, and a write to it is answered with 0x0104.

Tile node registers (nodes 1 to 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ========  ======  =========  ===================================================
address  name      access  reset      bits
=======  ========  ======  =========  ===================================================
0x0      ENABLE    RW      0x0001     bit 0 ``enable``: the tile computes
0x1      STATUS    RO      0x0000     bit 0 ``a_parity``, bit 1 ``b_parity``, sticky
0x2      CLEAR     RW      0x0000     as in the top node, for the tile's STATUS
=======  ========  ======  =========  ===================================================

Status bits
~~~~~~~~~~~

=============  ======================================================================
bit            set when
=============  ======================================================================
protocol       ``op_tlast`` is misplaced (see Operand stream)
invalid        an operand beat is accepted that holds an infinity or a NaN in a used
               lane, whether or not the tile that computes with it is enabled
overflow       a finite sum is rounded to infinity (not where the result is the
               default NaN)
a_parity       a byte of A at a tile's input fails its parity check, in an enabled or
               a disabled tile
b_parity       a byte of B at a tile's input fails its parity check
=============  ======================================================================

A result that underflows to a subnormal or to zero sets no status bit.

Status bits are set in the ``clk`` domain and stay set until a clear or ``rst_n``
clears them. They are read through two-flop synchronizers, so a read shows an
event within ten ``ring_clk`` cycles of it (about three). The synchronizers have no
reset, so ``ring_rst_n`` alone does not change STATUS. A read after a ring reset
shows the bits that were set before it.

A clear is a four-phase request and acknowledge. Writing 1 to ``CLEAR.request``
raises the request; the ``clk`` side clears the node's status bits once, in the
cycle in which it sees the request rise, and raises the acknowledge; the request
then falls, and then the acknowledge. Once ``CLEAR.request`` reads 0 again, a
STATUS read sent after that response shows the cleared bits and any event since. A
write of 1 while ``request`` or ``acknowledge`` reads 1 is ignored. An event in the
same ``clk`` cycle as the clear is kept. A ring reset returns the handshake to
idle, and a clear still pending when ``rst_n`` alone is asserted runs once more as
the reset ends (section Where requests meet).

Enables and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~

``ENABLE`` and ``CONFIG.parity_test`` live in the ``ring_clk`` domain and reach the
``clk`` domain through synchronizers. Each is taken at the first product of a
result tile, so a write, or a ring reset, during a tile applies from the next tile
that starts its products. At the ports, a write whose response has returned before
the last operand beat of a tile transfers applies to that tile, and a write sent
after the tile's first result beat applies from a later tile. A tile takes its
enable at the first product that follows a cycle without a valid product at its
input; the products of one result tile are contiguous.

A disabled tile computes nothing and drains zeros, so each of its results is +0,
or the default NaN where its row or column holds an infinity or a NaN. Its hop
registers still pass its neighbours' operands, drain results, resets, ring flits
and scan data.

The parity test bit inverts every parity bit that the A and B feeders write for a
tile's products, so every tile sets both of its parity status bits. The results
are unchanged.

Resets
------

=============  ==================  ================================================
reset          minimum length      what it clears
=============  ==================  ================================================
rst_n          48 ``clk`` cycles   every ``clk`` register: the operand load, split,
                                   products, drain, sums, rounding and output;
                                   sticky status; the ``clk`` side of each clear
ring_rst_n     16 ``ring_clk``     the ``ring_clk`` registers of the nodes, ENABLE
               cycles              (to 1), CONFIG and the ring side of each clear,
                                   but not the synchronizers
=============  ==================  ================================================

A reset of one domain alone leaves the other running. Each reset reaches its logic
through a two-flop synchronizer, and ``rst_n`` also through the top's reset
register, so a port follows a reset some edges after it reaches the pin. A
synchronizer that resolves late adds one edge to each figure below that is counted
from a fall, and the figures counted from a rise already allow for it.

``rst_n`` holds ``op_tready`` and ``res_tvalid`` low. Both can still be high at the
first four rising edges of ``clk`` after ``rst_n`` falls, so a beat can transfer at
any of them. The fourth edge resets their registers together with the load unit
and the rounder, so they are low after it. An operand beat that transfers at these
edges is discarded with the reset, and a result tile whose last beat has not
transferred by then is cut short, with no beat carrying ``res_tlast``. After
``rst_n`` alone, the tile in progress and the operands received are discarded, and
the next beat that the engine accepts after the reset starts a new tile. The first
operand beat may be sent in the first cycle in which ``op_tready`` is high. The
ring keeps its registers and goes on answering, and STATUS reads as 0 once the
synchronizers have seen the reset.

``ring_rst_n`` makes the ring drop its flits and leaves STATUS as it is (section
Status bits). Node 0 drops every flit sampled at ``ring_in`` from the first rising
edge of ``ring_clk`` after ``ring_rst_n`` falls. Flits already inside travel on
ahead of the reset, which moves one hop a cycle. A packet in flight when
``ring_rst_n`` falls may therefore still be performed at its node (a CLEAR write
then clears), ``ring_out`` can still carry a flit at the first three rising edges
after the fall, and the packet's response may be lost or leave the ring in part.
After ``ring_rst_n`` alone, the enables return to 1 and CONFIG to 0, and the
``clk`` side takes them at the next result tile. The tile in progress completes
with the settings it started with.

The first header after a ring reset may be sampled at ``ring_in`` at the third
rising edge of ``ring_clk`` after ``ring_rst_n`` rises at the earliest, and flits
sampled at the first two edges may be dropped. The second edge is not enough,
because a rise that reaches the synchronizer just before the first edge, or a first
synchronizer flop that resolves to 0 there, holds the ring in reset until the third.

The minimum length of ``rst_n`` covers the synchronizer, the eight hops of the
reset through the tiles, and the three ``ring_clk`` cycles in which the status
synchronizers must see the cleared status (8 + 2 + 3 x 10 ns / 0.889 ns, rounded
up with margin). That of ``ring_rst_n`` covers the synchronizer, the hops of the
ring reset through both tile rows, and the ``clk`` synchronizers of the enables.
The engine is specified at its rated periods only (``clk`` 889 ps, or 833 ps for
the grade, and ``ring_clk`` 10 ns), in any phase relation between the two, and the
minimum lengths assume them. They count cycles of running clocks, so both clocks
must run while either reset is held.

Where requests meet
-------------------

==========================================  =========================================
case                                        outcome
==========================================  =========================================
operand beats while the raw memories are    ``op_tready`` low until the memories and
busy                                        the idle exponent bank are free
two packets back to back on the ring        both served in order
a write and a read of one register in       served in ring order; the read returns
consecutive packets                         the written value
CLEAR written while a clear is in progress  the write is ignored
status event in the cycle of a clear        the event is kept
STATUS read sent after a response in which  shows the cleared bits and any event
``CLEAR.request`` reads 0 again             since the clear
``rst_n`` while a clear is pending          the clear runs once more as the reset
                                            ends and the handshake completes
enable written during a tile's products     applies from the next tile
ring reset during a tile's products         the tile completes with its settings
``res_tready`` low at any point             the engine stalls; no result is lost or
                                            changed
==========================================  =========================================

Scan
----

In the ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. The chains
of each clock domain run separately: ``scan_in[3:0]`` through tile row 0,
``scan_in[7:4]`` through tile row 1 and ``scan_in[11:8]`` through the top's own
registers, and ``ring_scan_in[0]``, ``[1]`` and ``[2]`` the same way. Each chain
runs west to east through its tile row. After the ``shift`` mode the state of
every register is undefined: both resets must be applied, at their minimum
lengths, before the engine is used again. Outputs are inverted wherever a chain
passes a register with only an inverted output, so the chain's polarity is given
with its length in the integration notes.
