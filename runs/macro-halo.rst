Macro halo
==========

The first placement left the channels between the reorder-buffer banks empty and put the capture and
write-buffer registers of every bank 100 to 250 um west of its macros. The floorplan script does not
ask for that. The cause lies in the floorplan stage that follows it: the macro placer still runs, with
every macro fixed, and when its estimate of the wiring crosses a threshold it covers a 10-um halo round
each of the 42 macros with soft blockages (``MACRO_PLACE_HALO``, 10 um by the platform's default). A
14-um channel is then blocked from both sides. The estimate sits near the threshold for this block, so
two netlists that differ by 170 cells placed very differently. The log of the first placement holds the
44 soft blockages, and the placement that gave -157 ps does not.

The path that decided it, in the run with halos, from a bank's read data to its capture register::

   u_reorder.u_buffer.g_bank[7].u_sram_lo.u_macro/rd_out[121] (fakeram_256x128)   84.22 fF  239.80
   u_reorder.u_buffer.g_bank[7].capture_lo[121]$_DFF_P_/D                          695.50   935.30
   slack (VIOLATED)                                                                        -295.8

The flow's settings now give ``MACRO_PLACE_HALO = 0 0``. The floorplan script already puts hard
blockages over every gap under 14 um.

Both runs below placed one netlist (103,493 cells, 42,482 registers, the RTL of the working tree with
64 reorder contexts), with the floorplan and placement of the repository and nothing else changed.

=======================================  =================  =================
figure (slow corner, ideal clocks)       stock halo         no halo
=======================================  =================  =================
soft blockages round macros              44                 0
utilization the placer saw               73.0%              34.5%
half-perimeter wire length               2.07 m             1.33 m
bank registers in their channels         none               all
worst setup slack                        -0.300 ns          -0.203 ns
total negative slack                     -46.5 ns           -14.4 ns
failing endpoints                        800                162
worst hold slack (fast corner)           -0.007 ns (4)      -0.010 ns (920)
=======================================  =================  =================

The hold figures are for ideal clocks. Without the halo the capture and write-buffer registers sit
beside the macro pins, and their short paths into the macros miss the macros' 50-ps hold time. These
are left to hold repair after the clock tree, where the early macro clock also helps.

The worst paths that remain are in the reorder control and in the resolver's network stream. They are
the subject of the next runs.
