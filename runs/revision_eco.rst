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

=====================  =================  =================  ============================================
gate                   cell               place (um)         function
=====================  =================  =================  ============================================
``spare_26_nand2_0``   NAND2x1            (148.770, 96.795)  address_high = a3 or a1
``spare_26_nand2_1``   NAND2x1            (149.094, 96.795)  address_low_idle = a0 or not access
``spare_26_nor2_0``    NOR2x1             (149.148, 97.335)  select_low = access and not (a3, a1, a0)
``spare_26_inv_0``     INVx1              (149.769, 96.795)  address_2 = a2
``spare_26_ao21_0``    AO21x1             (150.606, 96.525)  response 8 = select_low and a2, or old bit 8
``spare_26_nor2_1``    NOR2x1             (149.526, 96.525)  not (old bit 1 or a2)
``spare_26_inv_1``     INVx1              (150.093, 96.525)  old bit 1 or a2
``spare_26_oa21_0``    OA21x2             (150.957, 96.525)  response 1 = (old bit 1 or select_low) and
                                                             (old bit 1 or a2)
=====================  =================  =================  ============================================

The group's buffer stays tied, with its tie cell. Each taken gate was cut from
the tie net before it was wired; its dont_touch mark stays.

Routing
-------

Sixteen nets changed: the four address nets and the access strobe gained a pin,
the two response nets lost their loads to new nets, eight nets are new, and the
group's tie net lost eight pins. The nets that gained a pin keep their wires and
get a branch. The tie net and the bit-1 response net are routed anew. The old
bit-8 response wire climbed to M5 for a 1.1 um jog next to tile (0, 0); it is cut
in the middle of its longest M4 segment, the part with the jog goes with the pin
of tile (0, 0) to the new net, and the router joins the AO21 to both parts, so M5
and its vias keep their shapes.

The router ran in a session of its own on the patched layout. Every other net,
70,040 of them with 1,165,486 shapes, was made a special net with its shapes as
fixed special wires, so the router could not move them. The router drops wires
above its top layer, so it ran up to M5 with M5 blocked everywhere within 5 um of
the changed nets except 0.1 um round the kept jog; the new wires are on M2 to M4.
The stage then checks that the changed nets' metal above M4 is what it was, and
counts the router's markers on the changed nets (0; the markers between the
blockages and held wires belong to neither). The wires of the 16 nets were then
spliced into the patched DEF, and the finished views were written from it.

Two tries came first. Routing the changed nets anew removed the M5 jog and its two
vias, which would have changed M5 and V4. Keeping the jog with the router's top
layer at M5 and no blockage let the router lay 45 um of new M5. With a blockage
that overlapped the jog, the router ripped the jog up and rerouted on M3; the check
of the upper metal fails on that (``route: the changed nets' metal above M4
changed``), which was seen once with the hole set 10 nm inside the jog.

Results
-------

Sign-off's frozen check passes with all 12 items (base layers, placement, ports,
pins, pin order, outline, clock tree and the held layers M7 to M9, V7 and V8):
cells added, removed, resized and moved 0, nets rerouted 16. Equivalence with the
resynthesized 1.2 netlist and the comparison with the patched RTL pass, and the
patched bench passes on the final netlist.

The masks that changed, from ``make eco-masks`` on the GDS of both releases (run
record "Masks and DRC windows of the metal-only change")::

  masks: cell gemm, placements of VIA_VIA12: 9 removed, 17 added, masks 3: M1 V1 M2
  masks: cell gemm, placements of VIA_VIA23: 9 removed, 30 added, masks 3: M2 V2 M3
  masks: cell gemm, placements of VIA_VIA34: 0 removed, 50 added, masks 3: M3 V3 M4
  masks changed 7: M1 V1 M2 V2 M3 V3 M4
  base layers: unchanged

M1 changes only by the pads of the new V1 vias on cell pins. The abstract of 1.2
holds the same 589 pins with the same shapes and the same obstructions as 1.1's
(listed in another order), the pin order files agree row for row, and
``flow/lef_compare.py`` passes on the two abstracts (all eleven M7 bands and the
63 supply straps in place).

The Liberty views of the changed top (release run, ``make handoff``) give the
same port arcs as 1.1's to 0.01 ps. The minimum period of ``ring_clk`` in them
rose from 813.6 to 816.1 ps at SS, since the node's response now passes the AO21
on its way into tile (0, 0), against the ring clock's 10 ns.

=========================================  =====================  ==============================
figure                                     release 1.1            release 1.2
=========================================  =====================  ==============================
setup at SS, ``func`` (sign-off)           +4.2 ps                +4.2 ps
hold at FF, ``func`` (sign-off)            +12.7 ps               +12.7 ps
skew across the hierarchy (flat)           77.3 ps                77.3 ps
memory clock leads (flat, SS)              56.0 to 63.3 ps        56.0 to 63.3 ps
static drop, VSS (sign-off)                1.42%                  1.42%
power on the workload at TT (sign-off)     172.1 mW               172.1 mW
placed cells of the top                    65,979                 65,979
spare gates in use                         0                      8 (group 26)
wire length (sign-off)                     476,090 um             476,166 um
synthesized cells (sign-off's count)       45,303                 45,505
masks changed                              none                   7: M1, V1, M2, V2, M3, V3, M4
=========================================  =====================  ==============================

The cells by class of ``make cell-count`` are the same on both layouts (synthesized
logic 44,210, timing and slew repair 17,088, hold buffers 2,945, clock tree 534,
port buffers 546 and 620 spare cells, the taken gates among them). The flat check's
22 memory clock leads and the skew differ by 0.0 ps between the layouts
(``clock_compare``).

Worst paths
~~~~~~~~~~~

The five worst setup endpoints of the top at SS and the five worst hold endpoints
at FF are the same on both layouts, with the same slack to 0.1 ps (sign-off's
timing reports, ``func``):

======  ============================================  =========================  ==========  ==================================================
slack   start                                         end                        class       limited by
======  ============================================  =========================  ==========  ==================================================
+4.2    ``scan_in[2]``                                ``u_tile_0_0/scan_in[2]``  scan input  the 445 ps port budget, 148 ps of buffered wire
                                                                                             from the west edge to tile column 0, and the tile
                                                                                             view's 94 ps setup at its scan input
+20.2   ``scan_in[3]``                                ``u_tile_0_0/scan_in[3]``  scan input  the same
+21.2   ``scan_in[1]``                                ``u_tile_0_0/scan_in[1]``  scan input  the same, from the upper pin group
+22.9   ``scan_in[0]``                                ``u_tile_0_0/scan_in[0]``  scan input  the same, from the upper pin group
+23.1   ``scan_in[5]``                                ``u_tile_1_0/scan_in[1]``  scan input  the same, into tile row 1
+12.7   ``u_splitter.u_lane_b.fine_value[108]``       ``...fine_value[115]/SI``  scan hop    clock to QN (29 ps) with no delay cell against the
                                                                                             hold time, 8 ps uncertainty and the derated spread
                                                                                             on a shared leaf buffer
+13.8   ``u_rounder.g_lane[0].u_lane.plan_shift[6]``  ``...out_result[55]/SI``   scan hop    the same
+14.1   ``u_load.op_tready``                          ``u_load.load_bank/SI``    scan hop    the same
+14.4   ``u_recombiner.g_lane[1].align_first``        ``...rmw_first/SI``        scan hop    the same
+14.6   ``u_splitter.u_lane_b.aligned[64]``           ``...aligned[66]/SI``      scan hop    the same
======  ============================================  =========================  ==========  ==================================================

The first five are setup, the last five hold. Hold is timed in ``func`` on the scan
data pins too, and the hold repair left these hops above its 10 ps margin. The next
hold endpoint is a ring input (``ring_in_data[2]``, +17.9 ps), and the worst
functional setup path is 685.0 ps in sign-off's ``path delay`` group and +13.2 ps in
the flat timing of the whole engine (``res_tready`` into the rounder's result
register).

DRC
---

The changed shapes and vias touch four of the 735 windows of sign-off's DRC on
the top, the 35 x 21 windows of 9.948 x 9.836 um from the die's origin (run record
"Masks and DRC windows of the metal-only change"):

=========  ================================  ===================================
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
