Tile placement
==============

The tile was floorplanned at 60% utilization, which gives a core of 42.8 x 84.2
um (die 43.848 x 85.320 um), smaller than the plan's 50 x 100 um because the
tile has 14,880 cells rather than 24,000. Its height over its width is eight MAC
rows over four columns. East pins stand on their west partners' M4 tracks and
south pins on their north partners' M5 tracks. The flops were swapped to scan
flops after the floorplan and stitched into four ``clk`` chains and one
``ring_clk`` chain after global placement.

Result at the slow corner, 5% OCV, ideal clocks::

  worst slack max 30.8
  tns max 0.0
  worst slack min -37.6
  tns min -1819.6
  Design area 2451 um^2 68% utilization.

Setup meets the target of -45 ps with 30.8 ps to spare. Hold at the fast corner
misses by 37.6 ps before any repair; it is repaired after the clock tree, where
the port registers' clock arrival is known.

The floorplan and scan check (utilization, pin sides and pairing, routing layers,
supply pins, scan flops) passes, and was seen to fail on a copy with one east pin
moved by one track (offset -48 nm). The placed netlist is proved equal to the
RTL. Early sign-off on the placed DEF passes every group it judges (lock, placement,
constrained, exceptions, sdc).
