Clock tree and global route
===========================

The clock tree follows the plan: one tree for ``clk``, with the 42 macros clocked about 50 ps ahead of
the registers. ``flow/cts_macros.tcl`` takes the macros' clock pins off the clock net before the tree is
built, so that the tree builder balances the registers alone, and prices clock wires on M5. After the
tree, ``flow/cts_repair.tcl`` hangs each macro on the tree, reads the constraints again with the tree in
place (port budgets then count from the mean register arrival), and repairs setup and hold.
``make global-route`` runs both stages and the global route. The runs below placed the netlist of
place-13 (93,670 cells), which met +0.021 ns after placement.

First runs
----------

In the first run each macro pin was put straight on the tree net whose driver arrived closest to the
target. Up to ten macros landed on one net, with their 25-fF clock pins 40 to 165 um away, and the 20
latest macros were clocked at 690 to 967 ps against a register mean of 539 ps. The registers on those nets
were late too (the decap's, up to 731 ps). The worst setup path ran to ``scan_out[14]``, and hold repair
put in 25,555 buffers, most of them at scan inputs::

   u_mac_table.macro_we[1]$_DFF_P_/CLK  to  scan_out[14]        slack -797.2
   u_acc_skid.skid_data[86]$_DFFE_PP_/SI (hold)                 slack -546.0

The scan ports had plain delays on ``clk`` in the functional constraints, while every other port counts
from the mean register arrival. Behind a tree of 539 ps their budgets moved by that much. The scan ports
now take the same reference (``at_mean_arrival``) as the other ports. That took the scan-output path
from -0.797 to -0.298 ns, but left the hold buffers, which came from the macros' loads on the tree.

Each macro now gets a buffer of its own (BUFx6f) beside its clock pin. The buffer's input is put on the
tree where the arrival at a tree buffer's input, 25 ps for the new buffer and 0.3 ps per um of wire to
it come closest to the target, and a second round corrects each choice by the delay measured through the
new buffer. Without the second round the macros were 15 to 130 ps late. Two further tries were worse and
were dropped: three rounds of correction moved many buffers onto the same upper nets (median macro
arrival 1,231 ps), and a limit of two macros to a net spread the arrivals from 397 to 619 ps.

Results
-------

=================================================  ==============  ==============  ==============
figure                                             pins on tree    scan ports at   buffer per
                                                                   mean arrival    macro
=================================================  ==============  ==============  ==============
run                                                cts-13          cts-14          cts-16
mean register clock arrival (slow)                 539 ps          539 ps          539 ps
macro clock arrival, least / median / most         up to 967 ps    up to 967 ps    464 / 508 / 599
hold buffers at the tree stage                     25,555          25,537          15,310
worst setup slack after the tree's repair          -0.798 ns       -0.298 ns       +0.003 ns
worst setup slack after global route               \-              \-              -0.007 ns
total negative slack after global route            \-              \-              -0.011 ns
worst hold slack after global route (fast)         \-              \-              -0.0001 ns
global route overflow, gcell edges                 805             1,034           1,121
design area after global route                     \-              \-              86,438 um2
=================================================  ==============  ==============  ==============

The register arrivals are tight (10% to 90% within 536 to 556 ps), and the setup skew that the report
gives, 283 ps, is between registers and the clock pins of clock gates. Of the hold buffers, about 10,700
sit before scan inputs. Neighbours in a chain are placed together but hang on different leaves of the
tree, and with 5% derates on the unshared part of the tree a direct QN to SI connection misses hold by a
few ps. Ordering the chains by leaf after the tree is built would remove most of them.

Global route
------------

Global route leaves 1,121 gcell edges over the capacity that it keeps after holding back 25% of every
layer for the detailed router. All have free tracks, and 0.1% of the die lies above what the detailed
router can fill (107% at the tightest spot). Nearly all of it is horizontal and within 40 um of the south
edge, where the encap and the reorder buffer stand flush with the edge and only M6 crosses a macro
horizontally:

=====================================  ========
area                                   overflow
=====================================  ========
encap, x 160 to 240, y 0 to 40         387
reorder buffer, x 320 to 480           364
west of the encap, x 120 to 160        126
=====================================  ========

The worst nets there belong to ``u_tm_pw_skid``, whose registers the placer put between the encap's
macros at x 245 and x 200, 100 um east of the ``tm_pw_out`` pins, so their outputs run west along the
edge. Two tries made it worse and were dropped. A lower adjustment over the macros alone
(``set_global_routing_region_adjustment`` at 0.05 on M5 to M7) left 19,607 edges over. A placement
region that held the skid buffer and its logic within 40 um of the ``tm_pw_out`` pins moved the
network stream of the resolver with it, and left 2,616 edges over, with -0.038 ns after placement and
-0.107 ns after global route. The overflow stays open. Detailed routing was not started, as planned.
