Top placement
=============

The top was placed with the placed tile's abstract (LEF and Liberty of the tile
before its clock tree, so tile timing is an estimate) and the 14 memories. The
die, 348.2 x 244.6 um, follows from the tile's size; its height is set by the
memories of the west leg.

First attempt: the placer's repair buffered 613 of the nets between neighbouring
tiles and put the buffers into the row channel, breaking the requirement that
every such net crosses its channel straight. The nets between tiles need no
repair, since every tile pin is registered inside the tile and the seam budget
is met by the tiles' own port budgets. The placement script now marks all 1,293
tile-to-tile nets as not to be touched, and all 1,259 routed ones are straight
with zero pin offset.

Result at the slow corner, 5% OCV, ideal clocks, ``func``::

  worst slack max 62.82
  worst slack min 8.72
  tns max 0.00
  Design area 52581 um^2 62% utilization.

59,604 cells were placed, of which 14,139 are scan flops and 14 clock gates;
about 13,600 buffers were added, mostly for the scan enable tree and the weak
outputs of the scan flops. SLVT is 3.0% of the cells. A trial global route (not
part of the flow) gave WNS +59.9 ps with one edge over capacity by one track.
In ``shift`` the worst setup slack is +645 ps.

Early sign-off on the placed DEF failed only in its sdc group, for want of port
budgets of the scan ports and of the streams in ``shift``, which the locked
limits do not give. With those entries in the project's configuration every
judged group passes.
