Pins on the notch edge
======================

A later netlist gave a slightly smaller outline (487.62 x 325.08 um), and the floorplan stopped while the
pins were placed::

   pins: 293 ports need twice as many free M4 tracks from 180.74 to 323.08 on the notch_x edge

The pin script kept every track within a micron of any M8 or M9 strap near an edge. On the notch's
vertical edge that took in an M9 strap, which runs the whole height of the block beside the notch, so
no track was left for ``net_in_``. Only straps that cross an edge can reach its pins with their via
stacks: M8 straps for the west and notch vertical edges, M9 straps for the south and notch horizontal
edges. The pin script now keeps clear of those alone, and the grid keeps its M9 pairs 3 um off the
notch's vertical edge, so that the stacks under them stay clear of the ``net_in_`` pins as well.

With the next netlist the flow ran through placement, and the floorplan check passed 7 of 7 at both
stages.

=======================================  ==================  ===================
figure                                   first placement     this run
=======================================  ==================  ===================
cells at synthesis                       121,852             104,268
synthesis estimate against 711.1 ps      -55 ps              -5 ps
bounding box                             490.86 x 327.24 um  486.00 x 324.00 um
L area                                   131,737 um2         129,120 um2
utilization over the L, after scan       65.4%               65.5%
scan flops on 16 chains                  42,324              42,478
worst setup slack after placement        -0.599 ns           -0.157 ns
total negative slack                     -440.0 ns           -12.8 ns
worst hold slack (ideal clocks)          +0.025 ns           -0.009 ns (914 ends)
=======================================  ==================  ===================

The gain in slack comes from the RTL between the two netlists, not from the floorplan. Hold is repaired
after the clock tree, which this run did not reach.
