Power breakdown of release 1.2
==============================

Release 1.2 is the product at 1.125 GHz. On the bench's sustained workload at TT,
release 1.2's sign-off run (release-1.2, commit ``f825f94``) gives the engine
172.075 mW: 100.515 mW in the 14 memories, 54.096 mW in the eight tiles (6.762 mW
each) and 17.465 mW in the top's own logic. Release 1.4 must bring the tiles and
the top's own logic from 71.561 mW to at most 64.405 mW, 7.156 mW less, at 889 ps
and under release 1.2's constraints. This record sorts release 1.2's power before
any lever is touched. Nothing in the flow, the RTL, the constraints or the sign-off
configuration was changed for it. The memories have typical views only, so every
figure that includes them is an estimate.

Method
------

``flow/power_breakdown.py`` reads a sign-off folder: ``report.json``,
``power/instances.tsv``, ``activity/activity.tcl`` and the netlist
``layout/final.v``. Each instance is put in one class, by its master first and then
by the names that the flow gives the cells it adds. Registers are grouped by name
with their indexes folded. A gate that synthesis left unnamed takes the unit of the
nearest named cell that it feeds, found back from every register, memory and output
port through the netlist. Each register is traced through the clock tree to its
clock port and its nearest clock gate. Its clock rate is its ``CLK`` toggles over
the clock port's, and its change rate is its output toggles per cycle of the free
clock. The instances outside the macros must add up to ``power_mw`` less
``macro_power_mw`` within 1 uW. Given two folders, the script prints them side by
side, so the same command gives release 1.4's table against this one. ``--cells``
adds the hold and repair cells by class, source and region, and ``--paths`` reads
hold paths from the timer, as given under Commands.

Power by class
--------------

From release 1.2's sign-off run, in mW:

==================  ==========  ==========  ============  ==========  ==========  ======
class               tile cells  a tile      eight tiles   top cells   top         engine
==================  ==========  ==========  ============  ==========  ==========  ======
registers           2,864       2.977       23.813        14,139      8.730       32.543
synthesized logic   11,846      2.047       16.379        30,057      1.057       17.436
clock tree buffers  109         1.093       8.745         534         4.357       13.102
repair cells        1,024       0.499       3.995         17,634      2.907       6.902
hold buffers        1,189       0.117       0.932         2,945       0.401       1.333
clock gates         11          0.028       0.226         14          0.013       0.239
scan chain ends     5           0.001       0.005         4           0.000       0.005
all                             6.762       54.096                    17.465      71.561
==================  ==========  ==========  ============  ==========  ==========  ======

Tie, spare, tap and fill cells draw nothing. Internal power is 44.80 mW of the
71.561 mW, switching 26.67 mW and leakage 0.09 mW. The memories' own rows in the
top's instance file hold 68.515 mW, and ``report.json`` adds the fixed estimates of
the limits file (32.000 mW) and each tile at the 6.762 mW of its own run.

The top's clock tree is 452 buffers of the ``clk`` tree (3.847 mW, of which 347
BUFx12f give 2.724 mW), 23 memory clock drivers and line buffers (0.393 mW), 24 tile
clock feeds (0.076 mW) and the ``ring_clk`` tree (0.040 mW). The tile's tree is 64
BUFx12f, 11 BUFx24, 7 BUFx16f, 26 BUFx4 and one BUFx8 for 2,864 registers. In both,
about two thirds of the tree's power is switching on its nets.

The top's repair cells are 12,957 ``rebuffer`` (2.247 mW), 2,175 ``load_slew``
(0.363 mW), 1,322 ``remap`` (0.056 mW, logic that repair rebuilt), 634
``max_length`` (0.153 mW) and the port buffers, 260 on inputs (0.082 mW) and 286 on
outputs (0.006 mW). The first four make the 17,088 timing and slew repair cells.
The tile has 588 ``rebuffer`` (0.341 mW) and 436 port buffers (0.158 mW).

The top's unnamed logic falls mostly in ``u_splitter`` (11,920 cells, 0.284 mW),
``u_rounder`` (7,742, 0.059 mW) and ``u_recombiner`` (3,866, 0.192 mW). In the
tile, 11,475 of the 11,846 cells and 1.961 mW belong to the array rows
(``g_row``).

Registers and clock gates
-------------------------

A register clocked on every cycle costs about 1.36 uW at TT whether its data
changes or not. The 1,280 registers of ``u_rounder.fifo_data`` draw 1.741 mW and
their outputs never change on the workload, because the rounder writes its FIFO
only when the result stream is held back, which the workload never does.

The heaviest groups of the top, from release 1.2's sign-off run:

========================================  =====  =====  =======  =======  ===========
group                                     cells  mW     clocked  changes  clock gate
========================================  =====  =====  =======  =======  ===========
``u_rounder.fifo_data``                   1,280  1.741  100.0%   0.00%    none
``u_load.beat_data``                      256    0.457  100.0%   26.25%   none
``u_load.raw_wdata``                      256    0.456  100.0%   26.25%   none
``u_recombiner.u_sum[*].rdata``           296    0.413  100.0%   6.30%    none
``u_a_raw.rdata``, ``u_b_raw.rdata``      512    0.690  100.0%   4.85%    none
``u_rounder.res_tdata``                   256    0.328  100.0%   1.19%    none
``u_a_slice_0.rdata``, ``u_b_slice_0``    256    0.435  100.0%   22.3%    none
``u_a_slice_1.rdata``, ``u_b_slice_1``    256    0.358  100.0%   7.4%     none
``u_rounder.first_result``                128    0.164  100.0%   1.19%    none
``u_splitter.u_lane_a.staged`` and ``b``  1,792  0.371  11.7%    2.6%     lane gates
========================================  =====  =====  =======  =======  ===========

Clocked is the share of the free clock's edges that reach the group, and changes
the share of cycles in which an output toggles. The top has 41 groups of registers
with an enable (3,069 registers, 4.245 mW) behind no clock gate. The memory read
registers load only on the cycle after a read, and the memories' own enables give
the read shares: 10.7% for the raw memories, 59% and 16% for the first and second
slice memories, 18.8% for the sum memories. The 14 clock gates of the top pass
75.7% (A feeder), 75.6% (B feeder), 22.5% (recombiner lanes), 11.7% (splitter
lanes), 11.2% (load banks), 6.1% and 5.9% (rounder) and 4.6% (ring node) of the
edges.

In the tile every array register is behind a gate: ``sum`` (1,024 registers,
1.181 mW) and ``product`` (512, 0.889 mW) behind the row gates at 75.7%, with
changes of 9.65% and 23.81%, and ``shadow`` (1,024, 0.506 mW) behind the lane gates
at 21.3%. The edge registers ``a_data``, ``b_data``, their parity and the drain
hops (172 registers, 0.327 mW) are clocked on every cycle and change on 7.5% to
29.9% of them.

Hold buffers
------------

Each end behind a hold buffer was timed in OpenROAD's sta on release 1.2's
sign-off layout and extraction, one mode and corner a session as sign-off times
them (script under Commands). For each end's worst hold path the script took the
delay of the hold buffers on it, and so the slack that the end would have without
them, leaving the loads as they are. A class is short where that slack is below
0, within where it is below the flow's hold margin of 10 ps, and beyond otherwise.
``func`` and ``shift`` gave the same paths and slacks at each corner, since both
modes keep the hold checks at ``SI`` and hold the operand ports to 0 ps from the
mean. In every class that is short, FF sets the number of buffers.

Top, release 1.2's sign-off run, at FF:

============================================  =======  =====  ==========  =======  =====  ======  ======
class                                         buffers  mW     hold delay  without  short  within  beyond
============================================  =======  =====  ==========  =======  =====  ======  ======
operand inputs into ``u_load``                1,230    0.296  65.6        -35.3    258    0       0
register to register, different clock gates   1,309    0.086  28.3        +19.3    8      59      607
register to register, one clock gate          117      0.002  17.1        +30.1    1      3       100
memory inputs                                 155      0.012  23.6        +6.2     0      91      18
scan hops in the top                          63       0.003  24.5        +9.4     5      12      24
``res_tready``                                9        0.000  25.1        +30.6    0      2       17
scan inputs into the first register           5        0.000  42.1        -10.4    2      0       0
on no end's worst path                        57       0.001
============================================  =======  =====  ==========  =======  =====  ======  ======

Hold delay and without are means over the class's ends, in ps. The operand inputs
(``op_tdata``, ``op_tlast``, ``op_tvalid``) miss at both corners without their
buffers, by 42.2 ps at worst at FF and 49.9 ps at SS, and their check is hold at
the ``D`` pins of ``u_load.beat_data`` against the port budget of 0 ps. Every
other class meets at SS without its buffers. Only 8 of the 674 ends between
registers behind different clock gates miss at FF without their buffers, and 607
meet with more than the margin. 1,076 of those 1,309 buffers came in at the route
stage, whose repair ran on global-route estimates (below). The memory inputs need
their buffers only for the 10 ps margin.

Tile, release 1.2's sign-off run, at FF:

==================================  =======  =====  ==========  =======  =====  ======  ======
class                               buffers  mW     hold delay  without  short  within  beyond
==================================  =======  =====  ==========  =======  =====  ======  ======
scan hops, different clock gates    758      0.060  16.7        +7.0     23     555     160
scan hops, one clock gate           4        0.000  14.9        +8.7     0      4       0
drain hops (``drain_in``)           206      0.015  52.2        -32.4    66     0       0
seam inputs (``a_in``, ``b_in``)    142      0.036  23.4        -6.4     108    1       2
ring inputs                         41       0.000  20.2        -4.2     33     0       1
scan input into the first register  20       0.000  62.9        -45.4    5      0       0
``drain_out`` outputs               18       0.004  17.9        +28.4    0      0       18
==================================  =======  =====  ==========  =======  =====  ======  ======

The seam inputs include the parity, ``a_in_ctrl`` and ``rst_in``. The drain hops
and the scan input take the tile's own hop budget, a minimum input delay of -27 ps
that keeps 35 ps of hold margin inside each tile, and miss by 32 ps on average
without their buffers at FF and by 41.5 ps at worst at SS. The seam and ring inputs
take 0 ps from the mean and miss by up to 11 ps at FF. The scan hops are the
largest class, and 738 of the 742 buffered hops join registers behind different
clock gates. The tile's chains run between the row gates (75.7%), the lane gates
(21.3%) and the ungated edge registers, with 19.6 ps of skew between launch and
capture as the check takes them. Only 23 of those hops miss at FF without their
buffers (9.0 ps at worst), and 555 need them for the 10 ps margin alone. The
buffers on SI nets switch with the functional data of the register ahead, so the
scan hops cost 0.060 mW a tile, 0.48 mW in the eight. The 18 buffers before the
``drain_out`` ports came in at the route stage and are not needed at sign-off.

Operand inputs
~~~~~~~~~~~~~~

The grade's finished top (release 1.3's sign-off run, 833 ps) was timed at FF
alone in a session. The constraints take the reference register
``u_rounder.g_lane[0].u_lane.plan_exponent[5]`` for the mean arrival (247.3 ps).
Its clock arrives early at 228.7 ps and late at 265.9 ps as the timer takes it,
37.2 ps apart, of which the 5% derates on its whole clock path make about 25 ps.
The 256 port registers of ``u_load.beat_data`` are clocked at the mean on average
(midpoints 247.7 ps), and late at 261.4 to 276.5 ps. The hold check sets the
port's 0 ps at the reference's early arrival and captures at the port register's
late one, and no common path gives credit back, since the launch is a latency
taken from another register::

  Startpoint: op_tdata[10] (input port clocked by clk)
  Endpoint: u_load.beat_data[10]$_DFF_P_
   228.7  228.7   clock network delay (propagated)
  ...
    16.8  246.5 v input15240/Y (BUFx4_ASAP7_75t_R)
    17.1  263.6 v hold24409/Y (BUFx4_ASAP7_75t_R)
  ...
    12.0  341.9 v hold28032/Y (BUFx2_ASAP7_75t_R)
   276.1  276.1   clock network delay (propagated)
     8.0  284.1   clock uncertainty
     0.0  284.1   clock reconvergence pessimism
     8.1  292.2   library hold time
           49.8   slack (MET)

So a port register clocked exactly at the mean starts about 37 ps behind at FF,
and with 8 ps of uncertainty and 8 ps of hold time less about 18 ps of port and
input buffer, it needs about 35 ps of added delay. That is the mean need of the
class, 35.3 ps in release 1.2 and 36.1 ps in the grade. The port budget alone
would need none. The inference is that the need comes from the early and late
split of two whole clock paths, which a register-to-register path largely escapes
through its common path.

The flow then gives more than the need and its 10 ps margin: a mean of 65.6 ps at
FF in release 1.2 (1,223 buffers on ``op_tdata``, 3 to 7 a bit) and 68.6 ps in the
grade (1,134 buffers, 4 on 193 bits and 3 to 8 on the others). On ``op_tdata[10]``
the grade has six hold buffers, 95.5 ps at FF and 174.3 ps at SS. In the setup view
at SS they are the 236.4 ps of that path's 277.0 ps that made it the top's worst
path at 833 ps (run record "Closing the 1.2 GHz grade"). Their stages were read
from the grade's build:

==========================================================  =========  =======  =======  ===========
stage and view                                              reference  capture  buffers  slack at FF
==========================================================  =========  =======  =======  ===========
tree stage on placement estimates, its own taken out        221.5      266.8    none     -46.2
tree stage as it ended                                      221.5      266.8    4        +15.8
route stage on global-route estimates, its own taken out    260.4      320.0    4        +10.3
route stage as it ended                                     260.4      320.0    6        +38.5
routed and extracted, as the ECO stage reads it             220.3      265.7    6        +52.1
sign-off                                                    228.7      276.1    6        +49.8
==========================================================  =========  =======  =======  ===========

Reference and capture are the clock arrivals at FF as the hold check takes them,
and all figures are in ps.

Without the tree stage's buffers the slow corner was short too (-49.5 ps at
SS). The route stage judges hold on global-route estimates, which put the clock
at the port register 44 ps later than extraction at FF and widen the gap between
reference and capture from 47 ps to 60 to 65 ps. Its repair then added two
buffers and sized up two cells where the end stood at the margin. Over the
whole top, 1,114 of release 1.2's 1,223 operand buffers and 859 of the grade's
1,134 came from the tree stage.

Two causes named in the sign-off tool's notes on closing were checked and ruled
out. With both corners loaded in one session, as the stages load them, the
reference's latency at each corner was within 0.3 ps of the one that a session of
that corner alone gives (229.0 against 228.7 ps at FF, 352.6 against 352.7 ps at
SS), so no corner mixing reaches the operand ports, and the constraints define no
generated clock. The route and ECO stages read the constraints before any
parasitics, so the reference register is chosen on a layout without wires. That
moved the slack of bit 10 by 0.5 ps on the finished layout and by 5.7 ps on the
route stage's estimates (+10.3 against +4.6 ps), in the direction that helps. The
timing views of both levels are written one corner a session
(``flow/top_views.tcl``, ``flow/tile_abstract.tcl``), which was read, not run.

Repair at the route stage
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's route stage added 1,319 hold buffers. Its global-route database was
loaded again in the layout tool with both corners, the 1,313 hold buffers of that
stage taken out, and the parasitics estimated from the global routes as the stage
does. Then 98 ends stood below 0 and 228 below the 10 ps margin. ``repair_timing
-hold -hold_margin 10`` added 1,268 buffers, and with a margin of -0.001 ps it
added 459 and still ended at +10.7 ps. After the removal and the repair, 360 to
1,040 nets had no global route and were estimated without wire, so that rerun is an
estimate of the stage, not a copy of it.

Repair cells
------------

The top's repair cells by the source of the net they buffer, through other
buffers, from release 1.2's sign-off run (the ten that draw most):

=========================================  =====  ========  ==========  =====
source                                     cells  rebuffer  max_length  mW
=========================================  =====  ========  ==========  =====
logic of ``u_b_feeder``                    642    418       30          0.467
``u_load.raw_wdata``                       531    470       1           0.457
``u_a_feeder.row0_data``                   254    173       38          0.165
logic of ``u_splitter``                    1,089  906       6           0.155
``u_load.scan_exponent``                   214    174       0           0.149
logic of ``u_a_feeder``                    205    173       0           0.122
``u_b_raw`` read data                      903    533       365         0.090
``op_tdata`` ports                         256    6         0           0.085
``u_recombiner.g_lane[*].rmw_result``      346    276       11          0.080
``u_splitter.transfer``                    321    314       2           0.079
=========================================  =====  ========  ==========  =====

The other cells of each source are mostly ``load_slew`` and port buffers.

These are the long buses. ``u_load.raw_wdata`` writes the raw memories across the
leg, and the feeders drive the slices across the array's north strip and into the
columns. The ``scan_en`` port takes 1,430 cells, which draw nothing on the
workload since the enable stays low. By region:

===========================================================  ======  =====
region                                                       repair  hold
===========================================================  ======  =====
leg, above the memories (load unit)                          4,467   2,047
leg, band of the A slices and the sum memories               5,656   400
leg, band of the raw and B slice memories                    3,648   274
gap between the leg and the array                            2,445   44
strip above the array                                        1,408   180
tile array, channels and margins                             10      0
===========================================================  ======  =====

In the tile, the registers ``a_data`` and ``b_data`` take 253 repair cells
(0.274 mW a tile, 2.19 mW in the eight), for their fan-out across the four
columns and their 96 output port buffers.

No setting of the flow asks for more than sign-off's limits. The flow's
``repair_design`` calls pass no slew, capacitance, fan-out or wire length option
(``flow/top_place.tcl``, ``top_cts.tcl``, ``top_route.tcl``, ``top_eco.tcl`` and
the tile's), ``flow/common.tcl`` sets none, and the constraints set no maximum
transition, capacitance or fan-out. The flow therefore repairs to the Liberty
limits that sign-off also judges (320 ps of slew, each pin's capacitance, no
fan-out limit), beside the 60 ps clock pin slew that sign-off reads at TT. Sign-off's
electrical check of release 1.2's top at SS found 154.8 ps of slew at worst
(``u_tile_1_0/ring_in_data[5]``, limit 319.9 ps) and 4.06 fF against 23.04 fF.
All 2,809 ``load_slew`` and ``max_length`` cells were then taken out of release
1.1's finished top, which release 1.2 keeps, and the top was timed on placement
estimates with both corners: 26 pins on about a dozen nets broke a slew or
capacitance limit at SS, and setup fell from -33.1 ps to -217.9 ps in that estimate.
The inference is that these cells mostly carry setup on long nets.

Levers in order
---------------

The order of the levers by what each saves, written before the first change.
The pool is measured in release 1.2's sign-off run. The saving is an estimate
from the rates above and is checked only by release 1.4's runs.

===  =======================================  =========  ==========  ============================================
no.  lever                                    pool (mW)  saving      basis of the estimate
                                                         (mW)
===  =======================================  =========  ==========  ============================================
1    clock gates on the top's registers that  4.245      about 3.5   ``fifo_data`` 1.7, read registers 1.4 at
     have an enable and no gate                                      their read shares, result registers 0.45
2    repair cells at their cause: feeders,    6.902      1.0 to 1.5  half of the five heaviest sources at the
     raw write data, the tile's edge                                 top (1.39 mW), a third of the tile's edge
     registers                                                       registers' cells (2.19 mW)
3    clock tree: leaf sizes and levels        13.102     0.5 to 1.5  the buffers' own power (4.8 mW) and the
                                                                     leaves behind new gates, not measured
4    sizing with slack after timing           17.436     0.5 to 1.5  a few percent of the logic, since the tile
                                              and 6.902              meets +31.8 ps at SS
5    hold buffers at their cause              1.333      about 0.75  operand inputs 0.30, tile scan hops 0.48,
                                                                     route stage padding at the top 0.09
6    memory read nets                         0.27       0.1 to 0.2  the memories' output switching (0.133) and
                                                                     the read nets' 981 repair cells (0.138)
7    RTL: finer gating in the tile            23.813     not         ``sum`` and ``product`` share the row
                                                         estimated   gate, and no enable study is made yet
===  =======================================  =========  ==========  ============================================

The middle estimates add up to about 7.6 mW against the 7.156 mW needed, so levers
1 to 5 are all needed unless the RTL lever gives more. Lever 5 takes each class
at its cause. The operand inputs need about 35 ps at FF from the split of two
whole clock paths and get about 66, and the fix is to clock the port registers of
``u_load`` early enough at both corners (their hold into ``u_load.raw_wdata`` is
then read again). The tile's scan hops cross clock gates, and the fix is a chain order
within each gate's registers, as the top's chains follow its tree. The top's
register hold buffers from the route stage are repair on estimates, and the fix is
at that repair, not in the constraints. The drain, seam and ring inputs of the
tile are set by the tile's own budgets and stay.

Commands
--------

The breakdown and the class tables::

  S=/var/cache/gemm-release12/signoff
  L=$FLOW_HOME/platforms/asap7/lef
  python3 flow/power_breakdown.py $S/gemm_tile --cells \
    --paths "func FF=tile_func_FF.rpt" --paths "func SS=tile_func_SS.rpt" \
    --paths "shift FF=tile_shift_FF.rpt" --paths "shift SS=tile_shift_SS.rpt"
  python3 flow/power_breakdown.py $S/gemm_eco --cells \
    --lef /var/cache/gemm-release12/gemm_tile/gemm_tile.lef --lef $L/fakeram7_256x256.lef \
    --lef $L/fakeram_256x128.lef --lef $L/fakeregfile_64x64.lef \
    --paths "func FF=top_func_FF.rpt" --paths "func SS=top_func_SS.rpt" \
    --paths "shift FF=top_shift_FF.rpt" --paths "shift SS=top_shift_SS.rpt"
  python3 flow/power_breakdown.py /var/cache/gemm-release13/signoff/gemm_1200 \
    --paths "func FF=grade_func_FF.rpt" --paths "func SS=grade_func_SS.rpt"

Each report came from ``openroad -exit -threads 4`` on this script, with the
sign-off folder's layout, the extraction and sign-off's SEQ Liberty of the corner,
the tile's view of that corner at the top, and the mode's constraints::

  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set corner $::env(CORNER)
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $::env(SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
  }
  if {[info exists ::env(TILE_LIB)]} {
    read_liberty $::env(TILE_LIB)
  }
  read_db $::env(ODB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set ends [get_fanout -from [get_pins hold*/Y] -endpoints_only -flat]
  report_checks -path_delay min -to $ends -group_path_count [llength $ends] -endpoint_path_count 1 \
    -digits 1 > $::env(OUT)

The stage views of the operand inputs, the rerun of the route stage's hold repair
and the removal of the slew and length cells were run in the layout tool on the
stage databases of release 1.2's and the grade's builds, with both corners loaded
as in ``flow/top_route.tcl``, ``set_wire_rc -clock -layer M5`` and
``remove_buffers`` on the named cells. None of them was written back.

A bad input
-----------

The script was run on a copy of the tile's folder with ``power/instances.tsv``
cut in the middle of a line, then cut at a line's end, then removed. It stopped
with exit 2 each time::

  power_breakdown: /tmp/h1/bad_tile/power/instances.tsv line 38376: 4 fields, 6 expected
  power_breakdown: the instances outside the macros add up to 0.0494 mW, but report.json gives 6.7620 mW for them
  power_breakdown: cannot read /tmp/h1/bad_tile/power/instances.tsv: No such file or directory

It also stopped with exit 2 on an activity line with a rate that is not a number,
on a line that is not an activity line, and on a hold buffer renamed so that it
fell in no class. On the unchanged folder it ends with 0.

Not checked
-----------

The savings in the order above are estimates and no lever was tried. The slack
without hold buffers subtracts their delay and leaves the loads and slews as they
are, so it can be off by a few ps. The shift mode of the grade was not timed. The
tile's hold classes were timed on the tile alone, not in the flat engine. The
route stage rerun and the slew experiment used estimated parasitics on databases
with cells taken out. Leakage at SS and 100 C, which release 1.4 reports beside
release 1.2's, was not computed here.
