Power grid: M7 pad width and static IR drop
===========================================

The first whole sign-off run (signoff-1, layout route-4) failed the grid on two counts. The deck found
6,426 markers of rule M7.W.2, and the static drop on VSS was 4.16% against the specification's 3%, where
VDD read 2.92%.

Cause of M7.W.2
---------------

Every via stack from an M2 rail, or from a macro's M4 supply pin, to an M9 strap leaves a pad on each
layer it passes. The pad on M7 is as wide as the strap, and the straps were 1.6 um wide, where the kit
allows M7 no wider than 0.64 um. M7 straps under the M9 straps would have joined the pads, but they give
a signal layer to the grid, and the specification keeps power on M8 and M9.

Cause of the VSS drop
---------------------

The pairs were placed with VSS first. Where a pair stood over a macro's edge, its VSS strap lay over the
macro, where no rail runs, and its VDD strap over the first rows. This is what happened at the worst
point, the decap's capture registers at x 239 um, y 181 um, between the receive-context column
(x 219.3 to 236.1 um) and the notch:

==========================  ==========================  ==========================
Net                         Straps over these rows      Longest rail from a strap
==========================  ==========================  ==========================
VDD                         x 237.3, 259.7, 283.3 um    10.5 um (a span of 21 um)
VSS                         x 256.5, 280.1 um           20.3 um (a dead end at the macro)
==========================  ==========================  ==========================

A rail fed from one end drops as much over 20 um as a rail fed from both ends over 40 um, so the rows
next to the macro read 29.1 mV on VSS and 12 mV on VDD. The same held at other macro edges on a smaller
scale. The drop map of signoff-1 (20-um bins) had its VSS peaks only on this column, and its VDD peaks
at the rows between the transmit contexts and the slot macros (x 245 to 273 um, up to 20 mV), where the
only pair stood 13 to 15 um from each end.

Fix
---

Each M9 strap is now a member 0.544 um wide, and the two members of a pair stand 0.576 um apart, so no
pad on M7 is wider than 0.544 um (a width that the M7 width table lists). The pairs are placed from the
rows and the macros (``flow/pdn.tcl``):

* a pair over every macro column and in the middle of every channel between two macros, as before;
* a pair just inside each end of a span of rows wider than 32 um, with both members over the rows, so
  that the rails of a wide span end within 1.4 um of a strap of each net;
* between these, pairs at most 16 um apart wherever both members lie over rows;
* no member crosses the end of a macro's M8 mesh. The first try placed members there, and the router
  left 44 violations on the vias that this cut in half (V8 cut spacing and short, M8 step).

A try with pairs 10 um apart and a pair at both ends of every span, channels included, raised the
global-route overflow from 1,085 to 2,053 gcell edges, because the pairs at the channel sides stood in
front of the macros' pins. The channels therefore keep one pair in the middle, and the pitch is 16 um.
The layout has 46 pairs instead of 41, and the vertical tracks that the stacks take fell, since each
pair is 1.66 um wide instead of 4.8: global route counts 2,006,268 tracks of M3 and 3,090,537 of M5,
against 1,856,359 and 2,941,851 on route-4.

The pins on the south edge keep 0.4 um from an M9 member instead of 1 um from a 1.6-um strap, and the
pseudowire output still fits its stretch (x 246 to 289 um) with the four pairs that cross it.

Results
-------

Run ir-5 is ``signoff run --only ir`` on the first layout with the new grid (2,275 s, 4 cores). The
static drop is the sign-off command's, with ideal supplies on the M9 pin shapes:

=====================  =====================  ========================================
Rail                   signoff-1 (route-4)    ir-5
=====================  =====================  ========================================
VDD                    2.92%                  2.18%, 15.3 mV at a clock buffer at (355.0, 93.2)
VSS                    4.16%, 29.1 mV         2.26%, 15.8 mV at the same clock buffer
=====================  =====================  ========================================

.. code-block:: text

   pass drop/VDD: 2.1831 % (at most 3), 15.3 mV at clkbuf_leaf_22_clk (354.996, 93.15)
   pass drop/VSS: 2.2637 % (at most 3), 15.8 mV at clkbuf_leaf_22_clk (354.996, 93.42)

Both rails are under the 2.7% aimed at. The worst point is now a leaf clock buffer in the second
buffer channel, not a row end, and the two rails read within 0.1 point of each other. On route-5 the
whole sign-off run (signoff-2) reads 1.95% on VDD and 2.06% on VSS (14.4 mV), and its deck finds no
M7.W.2 marker. It finds a new class instead, M5.W.3, at the M5 pads of the same stacks, 0.48 um wide;
the sign-off record gives the cause and the member width that avoids it.

Cut pitch of the via stacks (route-6 on)
----------------------------------------

The narrow members closed M7.W.2 but opened M5.W.3 (signoff record): five cuts at the default pitch of
0.114 um across a 0.544-um member leave an M5 pad of 0.48 um, an even multiple of M5's 24-nm minimum
width. The stacks from the rails and from the macros' M4 supply pins up to M8 now take a cut pitch of
0.14 um (``flow/pdn.tcl``), which puts four cuts under a member. Read from the floorplan's via
definitions:

==============================  ===========  ===========  ======================================
array                           M5 pad       M7 pad       rule
==============================  ===========  ===========  ======================================
four cuts (rails, 0.544 um)     0.444 um     0.452 um     M5: at most 0.48 um, no even multiple
                                                          of 24 nm; M7: at most 0.64 um, no even
                                                          multiple of 32 nm
three cuts (macro pin ends)     0.304 um     0.312 um     as above
five cuts at 0.114 um (before)  0.480 um     not read     M5.W.3 flags 0.48 um
==============================  ===========  ===========  ======================================

The member width, the pair spacing and the pitch of the pairs are unchanged, so the straps' resistance
is too; each stack has four cuts in a row where it had five, and the cut resistance of a stack rises by
a quarter. The whole sign-off runs signoff-4 (route-10) and signoff-5 (route-11) read the static drop
with ideal supplies on the 126 M9 pin shapes of each net:

=====================  =====================  =====================  =====================  =====================  =====================  =====================
Rail                   signoff-2 (route-5)    signoff-4 (route-10)   signoff-5 (route-11)   signoff-6 (route-13)   signoff-8 (route-15)   signoff-9 (route-16)
=====================  =====================  =====================  =====================  =====================  =====================  =====================
VDD                    1.95%                  2.55%, 17.8 mV         2.55%, 17.9 mV         1.55%, 10.9 mV         1.55%, 10.9 mV         2.04%, 14.3 mV
VSS                    2.06%, 14.4 mV         1.89%, 13.2 mV         1.89%, 13.2 mV         1.86%, 13.0 mV         1.79%, 12.5 mV         1.75%, 12.2 mV
=====================  =====================  =====================  =====================  =====================  =====================  =====================

Both rails stay under the 2.7% aimed at and the specification's 3%. VDD rose by 0.6 points with the
fewer cuts; VSS fell, for a reason that these runs do not show (the route and the hold buffers also
changed between route-5 and route-10). On route-13 the south macros stand over a band of wires (grid
script unchanged); signoff-6 reads the drop over 129 M9 pin shapes of each net where signoff-5 read 126,
and VDD falls by one point. Which pairs were added, and where VDD's worst point lay on each layout, were
not traced. Route-15 keeps route-13's grid; signoff-8 reads VDD's worst point at the link memory
(285.7, 109.3 um) and VSS's at a macro clock drive buffer (319.5, 135.0 um). Route-16 keeps the same
grid with 4,044 more cells, most of them hold buffers, and 0.7 mW more at TT over the workload.
Signoff-9 reads VDD's worst point at a clock buffer of the tree (185.5, 200.6 um), half a point above
signoff-8, and VSS's at the link memory (285.7, 109.0 um). Why VDD's worst point moved there was not
traced.


Route-18 keeps the same grid with 2,074 more cells than route-16 besides fill, decap and tap cells.
Signoff-10 reads 1.91% (13.3 mV) on VDD, at a clock buffer of the tree (449.9, 81.3 um), and 1.90%
(13.3 mV) on VSS, at a macro clock drive buffer (73.7, 152.3 um), at 312.0 mW at TT over the workload.

Route-19 keeps the same grid. Signoff-12 reads 1.55% (10.9 mV) on VDD and 1.75% (12.2 mV) on VSS,
both at the link memory (285.7, 109.3 and 109.0 um), at 312.4 mW at TT over the workload. These equal
signoff-8's figures at the same point; why route-18's worst points lay at a clock buffer and a macro
clock drive buffer instead was not traced.
