Global route over the macros
============================

Global route of route-4 ended with 1,144 tracks over its adjusted capacity on 1,085 gcell edges (M6 608,
M2 359, M3 86, M4 74, M5 12, M7 5), none short of tracks, and detailed routing closed with 0 violations.
The tightest area was (412.7, 9.1) um, at the foot of bank 5's read pins in the third buffer channel.

Where and which nets
--------------------

The congestion report of route-4 was read gcell by gcell, and each gcell's overflow was shared among
the nets it lists. Over half of it lay below y 20 um.

==============================================================  ======
region                                                          tracks
==============================================================  ======
over the buffer macros, x 289.9 to 480 um (M6)                  195
buffer channels (x 306.6, 354.1, 401.6 and 449.0 um, 14 um)     219
the 0.57-um strip between the south edge and the buffer macros  49
over the encap macros, their channels and strip                 265
encap header cluster, x 128 to 180, y 84 to 115 um (M2)         191
rest of the reorder-context area, resolver, decap               225
==============================================================  ======

==========================================================================================  ======
nets                                                                                        tracks
==========================================================================================  ======
bank read: the banks' capture registers to the bank multiplexer and ``read_data``           427
encap header, shifter and template read                                                     181
resolver stream 1: reorder output to the lookup keys, beat multiplexer to ``tm_pw_out``      151
reorder contexts                                                                            74
register and table access                                                                   72
``tm_in_tdata`` pins to their skid registers                                                48
clock, ``scan_en`` and others                                                               179
==========================================================================================  ======

The macros' obstructions take M1 to M4 over the whole macro, and M5 and M7 run upright, so over a macro
only M6 runs across, with 6 tracks in a gcell, and 4.5 once global route keeps a quarter back. Synthesis
built the 8:1 bank multiplexer as AND-OR trees over groups of banks that do not follow the channels, so
about 512 read bits cross each pair of bank columns, and the placement draws that logic and all that
follows it south, toward the pseudowire output pins. The encap's macros stand on the south edge between
the resolver's lookup in the west and the frame holding of its second stream in the east.

Fix
---

Global route keeps a quarter of each layer back for pin access and for detours round cells. No pin of a
cell, a macro or the block lies on M6, and over a macro M6 has no cell to pass, so M6 now keeps a tenth
(``flow/global_route.tcl``). The other layers keep the platform's quarter.

Two other tries were read and dropped. Region adjustments that kept a tenth over the macros and a
quarter over the rows moved the overflow into the channels (661 edges), where the buses change from one
macro column to the next. Blocking M2, M4 and M6 on the strip under the macros pushed its wires to the
channels' edges (311 edges). A third, not run in the flow, raises the south macro row by 3.3 um: on the
open global router it took route-4's overflow from 993 to 591 tracks, but it moves every macro of the
row and the pins' stretch under them.

=====================  ==========================  ===============================
figure                 route-4                     route-5
=====================  ==========================  ===============================
overflow               1,144 tracks, 1,085 edges   47 tracks, 47 edges
edges short of tracks  0                           0
router violations      0                           0
M6 tracks, after the   2,139,330                   2,825,461
reserve
=====================  ==========================  ===============================

.. code-block:: text

   [INFO GRT-9010] 47 gcell edges exceed the adjusted capacity by 47 tracks; all have free tracks.

The 47 edges left lie at macro corners on the strip, under the M9 pairs over the macros (where the
stacks from the macros' supply pins leave 4 tracks), and at pin access in the second buffer channel, on
M2 to M5. Detailed routing starts with them. A layout with no overflow at all needs one of the changes
above that moves logic or macros, or a bank multiplexer grouped by channel, which the RTL freeze does
not allow; it is listed in the design review.

Route-6 and route-7
-------------------

The via stacks at a cut pitch of 0.14 um (power-grid record) take the same tracks as before on M2 to M7,
since a stack's footprint is set by the member above it. The overflow after the timing repair of the
global-route stage, from the stage's log:

==========================  ==========================  ==========================  ==========================
figure                      route-5                     route-6                     route-7
==========================  ==========================  ==========================  ==========================
overflow                    47 tracks, 47 edges         74 tracks, 71 edges         45 tracks, 45 edges
edges short of tracks       0                           0                           0
router violations           0                           0                           0
==========================  ==========================  ==========================  ==========================

.. code-block:: text

   [INFO GRT-9010] 45 gcell edges exceed the adjusted capacity by 45 tracks; all have free tracks.

Route-6 and route-7 differ only in the clock tree's port-register moves (clock report). The count moves by
some tens of edges between layouts that change no macro, pin or grid, so it measures how close the strip
under the south macros runs to the kept capacity rather than a new cause. Route-6's edges lay on the
0.57-um strip at y 0 to 0.57 um under the south buffer macros (M2 10, M3 21, M4 6, M5 15, M6 4, M7 18),
every one with free tracks. Detailed routing started with them and left no violation on either layout.
The miss stays listed: the three attempts above (the M6 reserve, which is kept, region adjustments and a
blockage on the strip) did not remove it, and the fourth, raising the south macro row, is not made.

