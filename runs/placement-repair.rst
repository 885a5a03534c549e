Placement repair and port order
===============================

With the macro halo gone (see the record of that run), the placement of the 103,493-cell netlist
still missed by 203 ps over 162 endpoints. The worst groups, before any change:

======================================================  ========  ========  ====
start unit to end unit                                  worst     total     ends
======================================================  ========  ========  ====
``u_reorder.u_control`` to ``u_reorder.u_control``      -202.8    -5178     60
``u_reorder.u_buffer`` to ``u_reorder.u_control``       -152.3    -8008     64
``u_resolver.g_stream[1]`` to ``u_tm_pw_skid``          -119.8    -329      7
``tm_pw_out_tready`` to ``u_tm_pw_skid``                -31.8     -451      17
======================================================  ========  ========  ====

Three causes were found. The reorder-control paths have 14 to 22 cells between registers, and synthesis
sized them without wires; the stock flow sizes and buffers for timing only after the clock tree. The
network stream of the resolver holds 12 beats between the reorder output and the ``tm_pw_out`` pins,
and the placer strings the bits of that holding along the whole 230 um between them, so that the read
select of the holding crosses it::

   u_resolver.g_stream[1].u_stream.read_select[2]$_DFFE_PP_/QN     44.59    44.59
   load_slew23977/Y (BUFx2_ASAP7_75t_R)                            104.56   183.15
   _139017_/Y (AND4x1_ASAP7_75t_SL)                                 99.87   425.31
   load_slew24243/Y (BUFx3_ASAP7_75t_R)                            101.18   680.56
   u_tm_pw_skid.out_data[329]$_DFFE_PP_/D                                   762.52
   slack (VIOLATED)                                                          -96.38

Start and end lie 7 um apart, and the path runs 520 um. Last, the port script dealt pins in name order,
so every ``tvalid`` and ``tready`` sat at the end of its bus, and ``tm_pw_out_tready``, which enables
all 600 registers of its skid buffer, reached over the whole 60 um of the bus.

Fixes
-----

``flow/place_repair.tcl`` runs a timing repair after the placement's design repair and before
detailed placement (``POST_RESIZE_TCL``). The port script now puts ``tvalid`` and ``tready`` in the
middle of each bus and packs ``net_out`` at the west end of the notch's horizontal edge, where its
wires to the skid buffer west of the notch cross the buffer (43 um in place of 97).

A region for the resolver's network stream was tried first. Its cells and the logic that feeds them
alone were held under the instance table, between the ``tm_pw_out`` pins and the encap. That took the
stream's paths off the list, but the placer keeps every other cell out of a region, so the port buffers
and the inverters behind the skid's QN outputs were pushed to its edges, 30 um from their pins. With a
strip kept free along the edge for them, the output ports still missed by 39 ps, and without the skid
buffer in the region by 47 ps, while the same placement without the region met timing. The region was
dropped.

==================================  ===========  ===========  ===========  ===========  ===========
figure (slow corner, ideal clock)   no repair    region       repair       region and   port order
                                                                            repair       and repair
==================================  ===========  ===========  ===========  ===========  ===========
run                                 place-5      place-6      place-7      place-8      place-9
worst setup slack                   -0.203 ns    -0.356 ns    +0.020 ns    -0.039 ns    +0.023 ns
total negative slack                -14.4 ns     -37.4 ns     0            -0.049 ns    0
failing endpoints                   162          427          0            3            0
worst hold slack, fast corner       -0.010 ns    -0.023 ns    -0.007 ns    -0.007 ns    -0.010 ns
design area                         86,103 um2   86,101 um2   86,036 um2   86,055 um2   86,036 um2
==================================  ===========  ===========  ===========  ===========  ===========

All five placed the 103,493-cell netlist of 64 reorder contexts. Place-6 and place-8 also carry the new
port order. The repair resized 38,000 to 53,000 cells, most of them by threshold, and the SLVT share fell
from 8.3% to 6.1% of the cells.

With 33 contexts
----------------

The RTL then moved to 33 reorder contexts and a reworked reorder control. Place-10 ran the full flow on
it (``make place``) with all of the above:

=======================================  ==============
figure                                   place-10
=======================================  ==============
cells at synthesis                       93,805
registers                                38,304
worst setup slack (slow, ideal clock)    +0.016 ns
total negative slack                     0
worst hold slack (fast, ideal clock)     -0.008 ns, 1,414 ends
placement overflow                       0.100
design area                              83,966 um2
=======================================  ==============

Before the repair, the global placement of this run still shows paths of 13 to 26 cells in the reorder
control (window offset and abort checks of the context pipeline, and the sweep for the oldest waiting
context), the event counters and the IPv4 checksum, which miss by 17 to 127 ps and meet only once
resized. Hold at the macro inputs is left to the repair behind the clock tree. The clock tree, routing and
sign-off timing were not run here.
