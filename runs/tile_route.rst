Tile clock tree, routing and finish
===================================

The tile was taken from its placed database through the clock tree, global and
detailed routing, an ECO stage on the routed database, fill and streaming. The
chain from placement takes about 45 s on four threads.

Clock tree
----------

The first tree used the buffers the tree builder picks by itself, all RVT::

  [INFO CTS-0901]  Latency 253.7 - 257.4 ps, skew 3.7 ps, largest slew at a register 35.7 ps

Its insertion was over the tile's 250 ps before any derate. The buffer list was
set to LVT buffers (BUFx4 to BUFx24), which the targets allow without limit::

  [INFO CTS-0901]  Latency 183.3 - 194.4 ps, skew 11.1 ps, largest slew at a register 44.9 ps

The shorter tree also needed fewer hold buffers (682 against 921). A trial with
the skew bound at 10 ps instead of 25 ps saved 3 ps of skew but cost 20 ps of
insertion and 20 ps of setup, so the bound stays at 25 ps.

First sign-off of the routed tile
---------------------------------

``--only timing,layout`` on the first routed tile failed three checks::

  FAIL  parasitics   8 of 18100 loaded nets have no or partial parasitics (unrouted or open?):
        scan_out[0], scan_out[3], _02326_, _02625_, _02639_ and 3 more
  FAIL  electrical   fail port_buffers: 22 ports meet logic with no buffer or pad between:
        a_in_ctrl[0], a_in_ctrl[1], a_in_ctrl[2], ring_back_in_valid, ring_in_valid and 17 more
  ERROR power, ir    the bench does not build: ... Cannot find file containing module:
        'fakeregfile_64x64'

The eight nets belonged to the scan output buffers, whose names held brackets that
the parasitics escape and the netlist does not; the placement stage now names them
without brackets. The 22 ports met gates directly (the A control bits feed the
enable logic, the ring outputs come from multiplexers); every port is now buffered
before the tree. Power and drop needed the memories' models in the tile's
configuration.

Hold on extracted wires
-----------------------

With hold repaired to 10 ps on estimated wires, the routed tile held hold at FF by
less than 1 ps (``drain_in_data[30]`` into its hop register). The ECO stage repairs
hold again on the extracted wires, moves only new cells and reroutes only the
nets whose cells changed (480 nets).

=============================  ================  =================  =================
figure                         routed, no ECO    ECO                ECO, ports
                                                                    buffered
=============================  ================  =================  =================
setup at SS                    +28.0 ps          +27.9 ps           +44.5 ps
hold at FF                     +0.7 ps           +10.7 ps           +11.0 ps
router violations              0                 0                  0
cell area                      2,537 um2         2,554 um2          2,556 um2
IR drop VDD / VSS              not run           0.39% / 0.31%      0.30% / 0.47%
=============================  ================  =================  =================

Finished tile
-------------

Sign-off's timing, layout and decks groups pass on the finished tile: setup +44.5 ps
at SS, hold +11.0 ps at FF, insertion 181 ps at SS, skew 12.7 ps, clock-pin slew
34.2 ps at TT, 0 router violations, IR drop 0.47% (VSS), 6.77 mW at TT on the
workload, no SLVT. DRC passes with the deck's note that 14,589 markers lie in ten
rules that stock blocks break too. 16,794 cells are placed, 976 of them hold
buffers. The finished netlist is proved equal to the RTL, and the partner pins
are still on one track.

The floorplan and scan check first failed on the finished tile although its chains
were whole: repair had put inverter pairs and hold cells on the chains, and the
check followed single buffers only. It now follows buffers, inverters and hold
cells, finds all five chains whole (824, 582, 628, 780 and 50 flops), and still
fails on a copy with one scan input cut.
