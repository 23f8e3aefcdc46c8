Top hold buffers
================

Repair after the clock tree put 2,289 hold buffers into the top, against 1,299
before its own scan chains were stitched (run record "Top clock tree, routing and
first whole sign-off"), and the route and ECO stages added 2,521 more. The
buffers (named ``hold*``) were classified by the paths they serve on the databases
of the tree stage and of the finished top, their causes were read from the hold
paths before repair, and the two causes that the flow itself creates were
removed. Every figure below comes from the top built from the same placed
database at commit 8f5db7d (before) and at commit 85cb57e (after), unless a row
names another run.

Classification
--------------

A script in the layout tool follows each hold buffer forward through buffers to
its sinks and back to its source. A buffer counts as a memory input when a sink is
a pin of a memory macro, as a scan hop to or from a tile when a sink is a tile's
scan input or the source is a tile's scan output, as a scan hop in the top when a
sink is a flop's SI pin, and as functional otherwise. In the finished top of
8f5db7d, 62 buffers served two classes and count in the first of that order.

=============================  ===========  ===========  ===========  ===========
class                          after tree,  after tree,  finished,    finished,
                               before       after        before       after
=============================  ===========  ===========  ===========  ===========
memory inputs                  45           20           212          134
scan hops in the top           987          24           2,577        72
scan hops to or from a tile    0            0            0            0
functional paths               1,257        1,116        2,021        2,092
all                            2,289        1,160        4,810        2,298
=============================  ===========  ===========  ===========  ===========

The functional buffers of the finished top split by the start of their worst hold
path as follows:

===================================  ===========  ===========
start of the path                    before       after
===================================  ===========  ===========
operand, ring and stream inputs      1,329        1,265
top registers                        600          729
tile drain outputs                   87           90
not matched to a path                5            8
===================================  ===========  ===========

The tree stage now prints the first table's counts for its own repair.

Causes
------

The tree stage was rerun up to its repair, and ``report_checks -path_delay min``
was read at every endpoint below the 10 ps margin, 1,175 in all:

==================================================  =====  ==========
endpoints below the margin before repair            count  mean slack
==================================================  =====  ==========
chain hop, flops behind different clock gates       768    +2.5 ps
chain hop, ungated flops on different leaves        76     +6.6 ps
chain hop, one clock gate, different leaves         19     +8.3 ps
chain hop, flops on one leaf                        0
scan input port into the first flop                 4      -6.4 ps
input port into a register (operand, ring)          263    -32.1 ps
register into a register                            24     +8.3 ps
register into a memory input (all at ``u_sum[4]``)  21     +7.8 ps
==================================================  =====  ==========

The functional constraints hold ``scan_en`` at 0, but the scan flops keep their
hold check at SI under that case, so every chain hop is repaired like a
functional path. The failing hops were 1.8 um long on average, so hop distance
was not the cause. The memories' own register banks were not clocked early either,
since their read registers lie within 7 ps of the mean arrival at SS. No failing
hop joined two flops on one leaf of the tree, and the cause was the chain order: the 2 um
columns ran across 3,604 leaf changes in the four ``clk`` chains, and where two
neighbours sat on branches that part near the root, the derates acted on some
200 ps of clock path that the two do not share::

  Startpoint: u_b_slice_1.rdata[120]$_DFFE_PP_
  Endpoint: u_a_feeder.row0_data[7]$_DFF_P_
   219.7  219.7   clock network delay (propagated)
  ...
   260.0  260.0   clock network delay (propagated)
     8.0  268.0   clock uncertainty
    -6.7  261.2   clock reconvergence pessimism
     6.4  267.7   library hold time
         -10.8   slack (VIOLATED)

The memory inputs of ``u_sum[4]`` were short because its clock line ended 17 ps
past its target (369.3 ps against 351.9 ps at SS): the line's last buffer added
more delay than the one before it. The inputs of the other memories meet hold
before repair, some with little margin, since a lead of 60 ps at SS is much less
at FF: the gated register that writes ``u_sum[2]`` is clocked at 218.5 ps (early)
and the memory at 214.3 ps (late), which leaves +10.1 ps of slack.

The operand inputs miss by 32 ps on average because their minimum input delay of 0
counts from the early arrival of the reference register, while the capturing
register is taken at its late arrival::

  Startpoint: op_tdata[255] (input port clocked by clk)
  Endpoint: u_load.beat_data[255]$_DFF_P_
   219.8  219.8   clock network delay (propagated)
  ...
   253.8  253.8   clock network delay (propagated)
         -36.8   slack (VIOLATED)

That is the interface budget under the 5% derates, and the register paths and
tile drain outputs are the tree's own skew, so these classes were left as they are.

Fixes
-----

The tree stage now stitches each of the top's own chains again after the tree is
built. A chain keeps its flops, both ends and its length, so the chain report of
the placement stage stands: the branches of each tree node are taken nearest
first, and the flops of a leaf nearest first. Leaf changes fell from 3,604 to 436
in the ``clk`` chains and from 20 to 9 in the ``ring_clk`` chain. The 24 buffers
that the placement stage had put on old hops were removed. The chains' hop wire,
centre to centre, grew from 21.2 mm to 24.7 mm, and the longest hop is 128 um.

A memory's clock line now takes its last buffer out again when it lands the clock
more than 10 ps past the target. The lead was also tried at 80 ps, which left no
hold buffer on a memory input in the finished top, but the project's flat timing
check then measured 108.0 ps of clock skew across the hierarchy against its limit
of 100 ps, since the memories count as sinks. The lead stays at 60 ps.

Ideas were judged at the tree stage, from the placed database of 8f5db7d:

=====================================  ============  ======  ====  ==========  ========  ========
tree stage                             hold buffers  memory  scan  functional  setup SS  hold FF
=====================================  ============  ======  ====  ==========  ========  ========
8f5db7d                                2,289         45      987   1,257       -44.4 ps  +9.8 ps
chains, branches west to east          1,296         43      15    1,238       -36.9 ps  +10.1 ps
chains, nearest branch (c861bec)       1,328         48      22    1,258       -36.3 ps  +10.1 ps
and no line past its target (85cb57e)  1,160         20      24    1,116       -47.0 ps  +10.1 ps
and a lead of 80 ps                    1,044         0       22    1,022       -45.2 ps  +10.1 ps
=====================================  ============  ======  ====  ==========  ========  ========

Taking the branches west to east gave 2.4 mm more hop wire than the nearest
branch, for 7 fewer buffers on scan hops. In the three runs whose stage log was
kept (8f5db7d, 85cb57e and the lead of 80 ps), the worst setup after the tree is
the path from ``scan_in[7]`` into tile row 1, which the route stage repairs.

Results
-------

``make top-final`` on 85cb57e:

==============================  ==================  ==================
figure (flow)                   8f5db7d             85cb57e
==============================  ==================  ==================
hold buffers after the tree     2,289               1,160
hold buffers at global route    1,907               1,057
ECO new cells                   614                 81
setup at SS, global route       -2.4 ps             -4.5 ps
setup at SS, finished           +9.4 ps             +6.6 ps
hold at FF, finished            +11.7 ps            +10.4 ps
global route overflow           2 tracks, 1 edge    none
router violations               0                   0
routed wire                     410,986 um          413,012 um
placed cells                    64,985              62,741
cell area                       9,845 um2           9,669 um2
==============================  ==================  ==================

The global route ended without overflow after two clock nets gave up their
spacing rule (the feed of tile (0, 2) and the clock of ``u_b_raw``). All 1,242
seam nets are straight. The scan shift simulation passes on all 15
chains of the top (37,051 flops) and on the tile. The flat timing check passes with
87.3 ps of skew (82.9 ps on 8f5db7d), 398.2 ps of tile insertion and the worst
seam at +192.1 ps setup and +27.3 ps hold. The SLVT share is 2.5% and the pin
offset 0. The sign-off command's ``slack``, ``clocks`` and ``electrical`` checks
pass on the finished top in ``func`` and ``shift`` at all three corners:

==============  ==========  ==========  ==========
mode, figure    SS          TT          FF
==============  ==========  ==========  ==========
func setup      +15.0 ps    +140.5 ps   +208.0 ps
func hold       +35.8 ps    +22.2 ps    +10.9 ps
shift setup     +583.6 ps   +688.3 ps   +743.9 ps
shift hold      +35.8 ps    +22.2 ps    +10.9 ps
==============  ==========  ==========  ==========

The clocks check gave 369 ps of mean insertion at SS, 25.0 ps of skew, 8.2 ps of
port skew (limit 44.5 ps) and 33.2 ps of clock slew at TT.

Row channel and chain ends
--------------------------

The floorplan check above failed because the channel between the tile rows keeps
its rows, under a soft blockage, for the clock feeds of tile row 1, and only
global placement heeds a soft blockage. The placement stage now lays a fence with
no members (an exclusive region) over the channel before repair, and the tree
stage lifts it only while the feeds are placed, fixes the feeds and lays it again,
so no repair, tree or hold buffer is legalized into the channel up to the finish.
A hard blockage was tried first and failed legalization on the fixed tap cells
that stand in the channel's rows (DPL-0033).

With the fence, the chains as stitched along the tree ended wherever the tree
order ended, and the ``func`` path from the last flop of one chain, a rounder
register in the south of the west leg, to ``scan_out[11]`` on the east edge took
13 buffers and 377 ps against the port's 445 ps budget, which left -3.1 ps of
setup in the flow. The tree order is now taken from each chain's scan output
backwards, so a chain ends at the flop nearest its output port, and the stage
moves the last flop that is no synchronizer stage to the end. The first clean
build showed that the ring chain could still end on a synchronizer's first stage,
since the status synchronizers stand side by side (run record "Clean build").

Final counts
------------

The counts of the clean build of commit ``a9ac666``, against those of commit
``8f5db7d``:

=============================  ===========  ===========  ===========  ===========
class                          after tree,  after tree,  finished,    finished,
                               8f5db7d      a9ac666      8f5db7d      a9ac666
=============================  ===========  ===========  ===========  ===========
memory inputs                  45           33           212          135
scan hops in the top           987          15           2,577        63
scan hops to or from a tile    0            0            0            0
functional paths               1,257        958          2,021        2,102
all                            2,289        1,006        4,810        2,300
=============================  ===========  ===========  ===========  ===========

The finished top of ``a9ac666`` has setup +14.9 ps and hold +13.4 ps in the flow's
own report, and the channel between the tile rows holds the eight clock feeds of
tile row 1 and no other cell. The functional class stays as explained under
Causes.

Not checked
-----------

The whole sign-off was not run on 85cb57e, but it was on the clean build of
a9ac666 (run record "Clean build"). The floorplan and scan checks failed on the
placed top of 85cb57e, as they did on 8f5db7d, with five buffers of the wire from
the ``ring_clk`` chain to ``ring_scan_out[2]`` in the channel between the tile
rows; the fence described above cleared that. The hold buffers
that the route stage adds on functional paths (about 1,000 in both builds) were
counted but their paths were not read one by one. The memories have typical
timing only, so their paths are estimates.
