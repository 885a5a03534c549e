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

The router's log reports 47 gcell edges over the adjusted capacity by 47 tracks, each with free
tracks.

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

The router's log reports 45 gcell edges over the adjusted capacity by 45 tracks, each with free
tracks.

Route-6 and route-7 differ only in the clock tree's port-register moves (clock report). The count moves by
some tens of edges between layouts that change no macro, pin or grid, so it measures how close the strip
under the south macros runs to the kept capacity rather than a new cause. Route-6's edges lay on the
0.57-um strip at y 0 to 0.57 um under the south buffer macros (M2 10, M3 21, M4 6, M5 15, M6 4, M7 18),
every one with free tracks. Detailed routing started with them and left no violation on either layout.
The miss stays listed: the three attempts above (the M6 reserve, which is kept, region adjustments and a
blockage on the strip) did not remove it, and the fourth, raising the south macro row, was made and
taken back (next section).

Fourth attempt: a band of wires under the south macros (route-12, taken back)
-----------------------------------------------------------------------------

Route-11's global route kept 45 gcell edges over the adjusted capacity, from the congestion report of the
stage's last incremental route:

==============================================================================  =====  ===============
place                                                                           edges  direction
==============================================================================  =====  ===============
foot of the second buffer channel, x 353.4 to 367.1 um, y 9.7 to 12.0 um        22     21 across y,
                                                                                       1 across x
foot of the third buffer channel, x 412.7 to 415.0 um, y 10.8 to 12.0 um        3      across y
the 0.57-um margin under the south macros (x 163.6, 196.7, 353.4, 367.7, 415.5  9      across x
um) and the gcells over bank 2's east face and bank 3's west face above it
encap header cluster, x 157.9 to 190.4 um, y 87.2 to 108.3 um                   4      both
notch corner, x 287.9 to 289.6 um, y 173.3 to 175.6 um                          3      across x
south-west, x 35.9 and 45.6 um, y 25.7 to 31.4 um                               3      across y
==============================================================================  =====  ===============

The report lists 44 gcells for the 45 edges.

The nets on these edges were read for a sample (ten of them, from route-11's database): the ``tm_in``
data from the pins under the encap, and on the margin and in the channel's foot the banks' capture
registers (banks 1, 2 and 4), the multiplexer gates and scan links they drive, and the entries of the
reader's queue. The margin was the only place where M2 and M4 run east and west under the buffer, and
these nets went down the channels to it rather than up to M6 over the macros. Every global route from
route-4 on had its overflow there. The fourth attempt is the one left untried above: commit 5accdcb
raised the south macros over a band that carries wires alone (``flow/macros.tcl``), 3.0 um under the
buffer and the slot column and 4.3 um under the encap, on multiples of the M4 pitch that keep a
macro's lower edge at least 0.036 um above a row's edge. The band is under 14 um, so the floorplan
blocked it for cells, as every such gap. Commit cc6ed9a took the change back, for the reasons below
the trials.

The raise was chosen from trial runs to the end of the global-route stage, each from the same netlist
with 8 threads, alongside one another. The count is the stage's last (after its repairs); the places
name where the edges lay.

=======  ==========================================================  =====  ============================================
trial    change against route-11's flow                              edges  where (x, y in um)
=======  ==========================================================  =====  ============================================
gr-12a   all south macros 2.16 um up                                 4      band under bank 1's west end and bank 2's
                                                                            east end (320.3, 0; 353.4, 1.1), encap
                                                                            header cluster, slot column's face
gr-12b   all south macros 4.32 um up                                 4      encap header cluster, under the MAC table
                                                                            (205.2 and 217.7, 148), 99.2, 12.5
gr-12c   gr-12a with 100 congestion rounds                           4      as gr-12a: the router stops after 26 rounds
gr-12d   gr-12b with 100 congestion rounds                           4      as gr-12b: the router stops after 24 rounds
gr-12e   gr-12b, and a route from scratch after the stage's repairs  9      under the MAC table (3), beside the
                                                                            receive contexts (2), encap header
                                                                            cluster, transmit contexts' face, 99.2,
                                                                            12.5 and 271.3, 151.1
gr-12f   gr-12e with cells at 40% over the templates                 11     notch corner and the gap's west end (6),
                                                                            MAC table channel at x 188.7 (4), under
                                                                            the MAC table
gr-12g   gr-12b with cells at 40% over the templates                 5      notch corner, under the MAC table
gr-12h   buffer 3.312 um up, encap 4.32 um up, 40% over templates    2      faces of transmit contexts 0 and 1 and of
                                                                            the slot column
gr-12i   buffer and encap 3.312 um up, 40% over templates            7      notch corner (3), the upper edge of the
                                                                            40% area (157.9, 115.7), under the MAC
                                                                            table, foot of the second buffer channel,
                                                                            template 2's face
gr-12j   buffer 3.024 um up, encap 4.32 um up, 40% over templates    2      band under bank 5 (415.0, 2.9), slot
                                                                            column's face
gr-12k   gr-12h, M9 end pairs 3 um inside a row's end                6      notch corner and the gap's west end (4),
                                                                            east of the receive contexts (239.4, 173.9)
gr-12l   gr-12j, M9 end pairs 3 um inside a row's end                3      bank 2's east face (2), the receive
                                                                            contexts' face (236.6, 199.5)
gr-12m   gr-12k, and a route from scratch after the repairs          8      x 289.6 from y 160.7 to 175.0 (3), x 45.6
                                                                            (2), MAC table channel at x 188.7 (2)
gr-12n   gr-12l, no M9 pair within 3 um of a macro's pin face        5      notch corner (4), the receive contexts'
                                                                            face (235.4, 172.7)
gr-12o   gr-12n with the buffer 3.168 um up                          3      notch corner, 180.1, 136.8 and 249.7,
                                                                            176.1
=======  ==========================================================  =====  ============================================

A congestion report lists a gcell once, so a few of its gcells hold two of the edges counted.

What the trials show:

* The band takes the margin's and the channel feet's edges away at every height tried, but under
  about 3 um under the buffer it still overfills by a track in places (two edges at 2.16 um in
  gr-12a; one at 3.024 um in gr-12j and none in gr-12l and gr-12n). Each micron of it narrows the gap
  between the buffer's upper banks and the notch (7.2 um less the raise), whose west end, where the
  ``net_out`` wires from the notch's edge leave it, held edges in trials at every buffer height from
  3.024 to 4.32 um. The buffer therefore took 3.0 um; the encap, which has room above it, 4.3 um.
* The encap header cluster, over the three templates where their channels end, held edges in every
  route from route-4 on and in gr-12a, gr-12b and gr-12e. Cells there were held to 40% for 25 um above
  the templates (a partial placement blockage); no trial with it had an edge inside that area, and
  gr-12i had one at its upper edge.
* An M9 pair 0.5 um inside a row's end runs down the whole face of the macro there, and where that
  face holds the macro's pins (the slot column, transmit contexts 0 and 1, template 2), its stacks
  leave a gcell column of one free track beside the pins (gr-12a, gr-12h, gr-12i, gr-12j). With the end
  pairs 3 um inside the row's end (``flow/pdn.tcl`` of 5accdcb), as the pairs keep off the die's
  sides, no later trial had an edge at those faces. Beside the receive contexts' face, where the pair
  over transmit contexts 2 and 3 stands 0.5 um off it and an end pair 3.2 um, edges stayed (gr-12k,
  gr-12l, gr-12n). A wider rule, no pair within 3 um of any pin face (gr-12n, gr-12o), did not lower
  the count and moves more of the grid, so it was not taken.
* More congestion rounds change nothing, and a route from scratch after the repairs ends with more
  edges than the incremental updates. A change of placement moves the last few edges from place to
  place, with counts from 2 to 11 among like trials, so the trials tell apart the classes of edges
  that recur, not one count from the next.

Route-12 is the flow of gr-12l run to the end, ``make final views`` on commit 5accdcb (the same
netlist, 8 threads, 37.5 minutes), with the routed checks of the flow on it (``make check-clocks``,
``make check-routed-slack``). Its global route ends as gr-12l's did:

The router's log reports 3 gcell edges over the adjusted capacity by 3 tracks, each with free
tracks.

==============================================  =========================  =========================
figure                                          route-11                   route-12
==============================================  =========================  =========================
edges over global route's adjusted capacity     45                         3
router violations                               0                          0
routed setup at SS, sign-off's extraction       +14 ps                     -14 ps (fails)
routed hold at FF, sign-off's extraction        +5 ps                      +8 ps
port registers of ``clk``, spread at SS / FF    33.7 / 23.8 ps             51.5 / 35.3 ps (bar 35.6)
macros ahead of the mean register at SS         24.3 to 72.9 ps            19.5 to 94.2 ps (bar 20 to 80)
hold buffers (flow's logs)                      6,227                      8,377
==============================================  =========================  =========================

The three edges left are two over bank 2's east face at its lowest pins (x 353.4 um, y 5.7 and 8.6
um), where the gcells lie mostly over the macro and only M6 runs across, and one beside the receive
contexts' pin face (x 236.6 um, y 199.5 um), under the pair over transmit contexts 2 and 3, each one
track over the kept capacity with free tracks. The band removed the cause on the margin, and what was
left lay at the level by which a change of placement moves the count.

The layout as a whole was worse. Its placement gave the clock tree builder other clusters: hold repair
behind the tree met 1,993 ends that missed hold (1,540 on route-11) and added 5,282 buffers (4,102),
and the routed moves of the clock found no tree net within their 30-um reach that would bring the
``net_in`` skid registers forward from 427 ps or the access skid registers back from 376 ps, so the
spread of the port registers stayed at 51.5 ps. The worst setup paths run from ``tm_in_tdata`` and
``net_in_tdata`` into their skid registers; the worst, from ``tm_in_tdata[92]``, carries two hold
buffers of about 40 ps each, one added behind the tree and one at global route (the path read by hand
on the flow's own extraction). Route-11's
tree and moves are tuned to route-11's placement, and a new floorplan takes them anew. The flow of
route-11 is therefore kept, and no new sign-off run was made; the miss stays listed.

Three more layouts were run to the end with the same routed checks, alongside one another at 8 threads
each: the flows of gr-12h and gr-12j (route-12h, route-12j), and route-12 with the port moves' reach
widened from 30 to 40 um and up to four new pins a tree net (route-12r), the settings that had left no
register more than 9 ps off in a model on route-8's arrivals.

==============================================  ===========  ===========  ===========  ===========
figure                                          route-12     route-12h    route-12j    route-12r
==============================================  ===========  ===========  ===========  ===========
edges over global route's adjusted capacity     3            2            2            3
router violations                               0            0            0            0
routed setup at SS, sign-off's extraction       -14 ps       -12 ps       +8 ps        -17 ps
routed hold at FF, sign-off's extraction        +8 ps        not run      +7 ps        not run
port registers of ``clk``, spread at SS / FF    51.5 / 35.3  40.6 / 32.1  50.7 / 40.5  54.3 / 42.8
macros ahead of the mean register at SS (ps)    19.5 to      34.0 to      28.5 to      14.9 to
                                                94.2         71.9         79.2         94.7
hold buffers (flow's logs)                      8,377        8,164        6,790        9,302
==============================================  ===========  ===========  ===========  ===========

The routed hold check runs after the setup check in the same step, and did not run where setup failed.
None of the four meets the port registers' bar of 35.6 ps at SS, which route-11 meets at 33.7 ps, and
each still starts detailed routing with two or three edges over the kept capacity. The wider reach moved
more registers (876 and 529 in its two port phases, against 483 and 314) and left the spread wider, with
more hold buffers: the late and early groups of the new trees are whole regions of the tree, which moves
of single registers between nearby leaves do not mend. In all four the earliest port registers are the
access input's skid registers on the west edge, where the clock pin is, and the latest the network
input's output registers on the notch's vertical edge, at the far end of the tree (route-11's extremes
were the network input's skid registers and the pseudowire output's registers). Taking the band needs the clock tree itself
balanced for the new placement (the port registers' groups, or the drivers of their leaves), and then a
new sign-off and release.

Route-13: the band with a balanced clock tree
---------------------------------------------

Unbounded, the tree builder spends skew on timing: route-11's registers of ``clk`` spread 39.5 ps at the
tree stage and route-12j's 29.4 ps, and in every layout with the band the spread fell into regions,
the access input's skid registers early and the network input's late. With a bound of 30 ps on the
tree's skew (the tool settings, ``tools/tools.mk``) the builder balances the tree instead: 22.0 ps at
the tree stage, with the insertion delay up from about 400 to 440 ps to between 472 and 494 ps. Commit
c523652 takes the band of gr-12j (3.0 um under the buffer, 4.3 um under the encap, cells at 40% over
the templates, the M9 pairs as on route-11) with that bound. Its layout is route-13, built by ``make final`` (8 threads) in
signoff-6's clean checkout, whose DEF has the SHA-256 1d9de289599cddfc; a trial build beforehand (route-13t), with
the same flow inputs but for comments and the way the bound is passed, gave the same figures. A bound of
20 ps (route-13u) built the same tree as 30 ps and was stopped in routing.

==============================================  =====================  =====================
figure                                          route-11               route-13
==============================================  =====================  =====================
edges over global route's adjusted capacity     45                     3
router violations                               0                      0
routed setup at SS, sign-off's extraction       +14 ps                 +5 ps
routed hold at FF, sign-off's extraction        +5 ps                  +6 ps
port registers of ``clk``, spread at SS / FF    33.7 / 23.8 ps         26.2 / 20.5 ps
macros ahead of the mean register at SS         24.3 to 72.9 ps        25.9 to 67.5 ps
hold buffers (flow's logs)                      6,227                  6,205
==============================================  =====================  =====================

The routed port moves had nearly nothing left to do: one register moved in the first port phase and
none in the second, against 309 and 177 on route-11. Routed setup keeps 5 ps where route-11 kept 14
(sign-off reads +5.5 ps in signoff-6, on ``tm_in_tdata[92]`` into ``u_tm_in_skid.out_data[151]``, an
input into the skid buffer as on route-11); the later clock arrival at every register does not change the port budgets, which count from
the mean register. The three edges left lie at x 156.2 to 157.3 um and y 117.4 to 118.6 um, above the
channel between templates 0 and 1 and 3.5 um over the 40% area, each one track over the kept capacity
with free tracks. No overflow at all before detailed routing is therefore still not reached; the margin
under the south macros, the channels' feet, the encap header cluster within the 40% area and the notch
corner, which held route-11's 45 edges, hold none.

Route-14: the cells moved out of the congested gcells
-----------------------------------------------------

Route-13's three edges, and the 2 to 11 of the trials before it, lie where a gcell's tracks are already
short, beside a macro's edge or under a power strap's via stacks, and cells crowd it. A change of
placement anywhere moves them, so a placement setting chosen for one layout does not hold for the next.
Five trials to the end of the global-route stage, each from route-13's netlist with 8 threads, read the
placement settings first. Their build folders were lost with the machine they ran on before they were
recorded; the counts and places below are those read from their logs at the time.

=======  ==========================================================  =====  ============================================
trial    change against route-13's flow                              edges  where (x, y in um)
=======  ==========================================================  =====  ============================================
gr-14a   cells at 40% for 35 um above the templates (not 25)         4      band under the buffer (359.7, 0; 319.8,
                                                                            3.4), 353.4, 79.2 and 200.6, 18.2
gr-14b   40% for 25 um, then 55% for 15 um more                      7      the band, the channel at x 199 to 200,
                                                                            156.75, 128.25
gr-14c   40% for 25 um, then 50% for 20 um more                      20     the notch's edge at x 289.6 from y 161 to
                                                                            175, and others
gr-14d   global placement's routability target at 0.9 of the         3      235.4, 156.75; 188.7, 141.9; 245.7, 255.9
         congestion estimate (``-routability_target_rc_metric``)
gr-14e   the same at 0.8                                             2      271.3, 42.75 (one free track, two nets),
                                                                            132.2, 86.1 beside template 0's west edge
=======  ==========================================================  =====  ============================================

None reached zero, and none left its edges where route-13 had them. What remains is local: one gcell
at a time, one track over.

Three ways to act on the congested gcells themselves were then run after the stage's last repair, as a
script at the end of the stage, on route-13's tree (``4_cts.odb`` of the working build, 8 threads):

=======  ==========================================================  ===========================================
trial    change                                                      result
=======  ==========================================================  ===========================================
gr-14f   pad the cells in and around each congested gcell by 2 to    the cells moved by at most 1.1 um and the
         7 sites, more in each round, then detailed placement and    edges moved with them: 1, 2, 3, 4, 2 and 1
         a route of the moved cells' nets, in six rounds             gcell left after the six rounds
gr-14g   a route of every net from scratch after the repairs, with   2 edges, elsewhere (204.1, 10.8 and 221.2,
         100 congestion rounds                                       147.1)
gr-14h   a placement blockage over each congested gcell for one      no congestion from the third round on
         detailed placement, then removed, and a route of the
         moved cells' nets
=======  ==========================================================  ===========================================

Gr-14h is the fix taken. Its script read the router's congestion report after each route, and that
showed it a trap: a route that finds no congestion writes into its report the markers that an earlier
route left in the database. The flow's script therefore clears the router's markers before each route
and reads what the route itself marks, from the database.

Commit efc64e7 adds the step (``flow/global_route_eco.tcl``). It first routes the nets again with
nothing changed, so that the router takes the congestion the repairs left; then each round puts a
placement blockage over each gcell that the router marks, runs detailed placement, which moves the cells
under the blockages to the nearest free sites, removes the blockages, checks the placement and routes
the moved cells' nets. From the third round on a blockage also covers the eight gcells around. It stops
when no gcell is marked, or after eight rounds, and writes what is left to
``build/flow/reports/5_1_grt_overflow.txt``. ``make check-route`` reads that file and fails while a
gcell is left that ``signoff/pending`` does not list under ``global_route_overflow`` (routing record).

On route-13's inputs the step ran as follows. Route-14t is ``make final`` in the working build with the
flow of efc64e7 less the script's lines that list the gcells, which were added after it; the gcells
below are from a run of the global-route stage alone with the committed script on the same tree, whose
database came out byte for byte equal to route-14t's (MD5 d52ab5c7d3195221).

=====  ==============================================  =============  ===========  ====================
round  congested gcells (x, y of the lower left, um)   cells under    cells moved  gcells marked after
                                                       blockages      at most      the round
=====  ==============================================  =============  ===========  ====================
0      route-13's 3 edges; the route with nothing      none           none         1 (156.75, 117.42)
       changed leaves one
1      156.75, 117.42                                  4              0.6 um       1 (156.18, 115.71)
2      156.18, 115.71                                  3              1.4 um       1 (156.18, 116.28)
3      156.18, 116.28, with the gcells around          12             1.4 um       2 (157.32 and 157.89,
                                                                                   116.85)
4      both, with the gcells around                    18             1.8 um       0
=====  ==============================================  =============  ===========  ====================

All of them lie in the encap header cluster above the channel between templates 0 and 1, where
route-13's edges were. 37 cells moved, by 37.3 um together. Route-14t then went through detailed
routing and the flow's routed checks:

==============================================  =====================  =====================
figure                                          route-13               route-14t
==============================================  =====================  =====================
gcells congested when detailed routing starts   3 edges                0
router violations                               0                      0
routed setup at SS, sign-off's extraction       +5 ps                  +10 ps
routed hold at FF, sign-off's extraction        +6 ps                  +6 ps
port registers of ``clk``, spread at SS / FF    26.2 / 20.5 ps         27.1 / 21.1 ps
macros ahead of the mean register at SS         25.9 to 67.5 ps        26.3 to 66.8 ps
hold buffers (flow's logs)                      6,205                  6,162
cells after routing besides fill and tap        114,746                114,703
==============================================  =====================  =====================

The figures of route-14t come from ``make check-route``, ``make check-routed-slack`` and ``make
check-clocks`` on its layout, and its cell counts from the stages' logs and the routed DEF. The cells
moved are the header's registers and the gates between them, each by under 2 um; the rest of the
layout is route-13's up to the global route, and the routed repair works on it as before.

Route-14 in sign-off, and route-15
----------------------------------

Route-14 is route-14t built again in run signoff-7's clean checkout of efc64e7, with the same DEF. The
sign-off command failed its electrical check on it: the input ``tm_ac_out_tready`` drove an OR gate
with no buffer between (signoff record). The timing repair of the global-route stage had moved the gate
onto the port's own net, before the step above ran. Commit e894c79 keeps the nets of the signal ports
as they are from global route on (``flow/global_route.tcl``), so that the repairs put what they want
there behind the port's buffer.

With the ports kept, the repairs end differently, and the step above did not converge: its congested
gcells moved round the header cluster from round to round, 2 were left after 8 rounds, and a round that
blocked the gcells around a congested one moved 140 cells at once (the stage alone on route-14's tree).
The step now keeps the blockages of every round until the last, so that no cell moves back into a gcell
once cleared; a gcell that stays congested once cleared has the gcells around it blocked; and it has
up to twelve rounds. Run alone on route-14's tree, it left no congested gcell after 7 rounds, and so it
did in the flow of e894c79 (route-15, run signoff-8's clean checkout; the log of the global-route
stage, the gcells as the router marked them):

=====  ==============================================  =============  ===========  ====================
round  congested gcells (x, y of the lower left, um)   cells under    cells moved  gcells marked after
                                                       new blockages  at most      the round
=====  ==============================================  =============  ===========  ====================
0      after the repairs                               none           none         2 (157.89, 118.56;
                                                                                   271.32, 42.18)
1      both                                            3              0.4 um       1 (156.75, 117.42)
2      156.75, 117.42                                  5              0.6 um       1 (156.18, 115.71)
3      156.18, 115.71                                  3              1.4 um       1 (157.32, 115.71)
4      157.32, 115.71                                  2              0.1 um       1 (156.75, 115.14)
5      156.75, 115.14                                  3              0.7 um       1 (156.75, 113.43)
6      156.75, 113.43                                  2              0.3 um       1 (156.75, 113.43)
7      the gcells around 156.75, 113.43                15             1.2 um       0
=====  ==============================================  =============  ===========  ====================

33 cells moved, by 24.9 um together. The one gcell away from the header cluster, at x 271.3 um beside
the slot column's west face, where the router keeps one track across, cleared in the first round.

Route-15's routed figures, from the own steps of run signoff-8 (``make check-routed-slack`` and ``make
check-clocks``), its router's report and the stages' logs:

==============================================  =====================  =====================
figure                                          route-14               route-15
==============================================  =====================  =====================
gcells congested when detailed routing starts   0                      0
router violations                               0                      0
routed setup at SS, sign-off's extraction       +10 ps                 +20 ps
routed hold at FF, sign-off's extraction        +6 ps                  +7 ps
port registers of ``clk``, spread at SS / FF    27.1 / 21.1 ps         24.9 / 20.6 ps
macros ahead of the mean register at SS         26.3 to 66.8 ps        27.5 to 67.5 ps
hold buffers (flow's logs)                      6,162                  6,529
cells after routing besides fill and tap        114,703                115,063
==============================================  =====================  =====================

The landing check of e894c79 ran in a clean checkout beside signoff-8's flow (8 threads each) and
passed its 19 steps in 21.6 minutes, its route step with no congested gcell and no router violation.

Route-16
--------

Route-16 is the flow of commit 822955a, route-15's flow on the repaired reorder RTL and with the SRAMs'
checks derated by 10% (hold-buffer record). After the repairs of global route the router marked 15
congested gcells, in the header cluster near x 190 um and beside the slot column near x 289 um. The step
cleared them in 10 of its 12 rounds and moved 521 cells, by at most 3.8 um, where route-15 needed 7
rounds and 33 cells:

=====  ==========================  ===================  ====================
round  cells under new blockages   gcells blocked       gcells marked after
=====  ==========================  ===================  ====================
1      43                          22                   9
2      31                          36                   7
3      45                          49                   11
4      45                          60                   6
5      23                          66                   6
6      51                          77                   12
7      160                         115                  7
8      37                          124                  4
9      41                          134                  5
10     45                          145                  0
=====  ==========================  ===================  ====================

Moving a gcell's cells out often fills the gcell beside it, so the count does not fall round by round,
and a layout with more crowding could end with a gcell left, which ``make check-route`` fails. A trial
layout of the RTL before the repair, with the SRAM check derate alone, did end so: one gcell (156.75,
87.78 um, 8 tracks used of 7) stayed congested after 12 rounds, with no cell left to move from it or
its neighbours from round 7 on. Two variants of the step were tried on that trial's global route alone:
routing every net again in a round that blocks nothing new left 1 gcell after 12 rounds, with new ones
elsewhere on the way, and routing again the 15 nets whose global routes cross the gcell left it as it
was. Neither was kept. Route-16's
routed figures, from the own steps of run signoff-9 and the router's report:

==============================================  =====================  =====================
figure                                          route-15               route-16
==============================================  =====================  =====================
gcells congested when detailed routing starts   0                      0
router violations                               0                      0
routed setup at SS, sign-off's extraction       +20 ps                 +5 ps
routed hold at FF, sign-off's extraction        +7 ps                  +7 ps
port registers of ``clk``, spread at SS / FF    24.9 / 20.6 ps         26.3 / 18.9 ps
macros ahead of the mean register at SS         27.5 to 67.5 ps        30.6 to 75.2 ps
hold buffers (flow's logs)                      6,529                  9,141
cells after routing besides fill and tap        115,063                119,107
==============================================  =====================  =====================


Route-17 and route-18
---------------------

Route-17 is route-16's flow on the reorder control of commit c017b8e, in which a head whose write
completes in the cycle of a release decision is no longer held. After the repairs of global route the
router marked congested gcells under the bottom edges of ``rx_context[0]`` and MAC way 3 (x 217 to 238,
y 141 to 151 um), and four of them were still marked after the step's 12 rounds, so ``make check-route``
failed. A gcell marked a second time had its ring of eight gcells blocked, and once that ring was
blocked, later rounds moved no cell. Route-17 also ended with routed setup at -13 ps and one macro
19.5 ps ahead of the registers (clock report), and was not run further.

Since commit 6bc1a17, each time a gcell is marked again the blocked square grows by one gcell on each
side, and the step has up to 20 rounds. On route-17's placement it cleared every gcell in 9 rounds. On
route-16's placement, as a trial of the global-route stage alone, it cleared them in 12 rounds (the old
step took 10). Route-18 is the flow of commit 6bc1a17, built in run signoff-10's clean clone
(8 threads); an earlier build of the same flow in the working checkout gave the same figures. Its
rounds, from the stage's log:

=====  ==========================  ===================  ====================
round  cells under new blockages   gcells blocked       gcells marked after
=====  ==========================  ===================  ====================
1      62                          17                   31
2      126                         53                   22
3      185                         108                  11
4      49                          125                  8
5      69                          150                  6
6      37                          162                  4
7      12                          166                  2
8      6                           168                  1
9      2                           169                  0
=====  ==========================  ===================  ====================

The router marked 11 gcells after the repairs, and the 548 cells under the blockages moved by at most
2.6 um.

The routed repairs of route-18 end with a setup repair and a second hold repair on the wires of the hold
repair's route (``flow/route_repair.tcl``). In the routing stage's log the hold repair left setup at
-18.41 ps, the setup repair (119 cells resized) brought it to +4.47 ps, and the second hold repair
inserted 109 buffers, with hold at +5.62 ps. Route-18's routed figures, from the own steps of run
signoff-10 and the router's report:

==============================================  =====================  =====================
figure                                          route-16               route-18
==============================================  =====================  =====================
gcells congested when detailed routing starts   0                      0
router violations                               0                      0
routed setup at SS, sign-off's extraction       +5 ps                  +15 ps
routed hold at FF, sign-off's extraction        +7 ps                  +6 ps
port registers of ``clk``, spread at SS / FF    26.3 / 18.9 ps         25.5 / 18.8 ps
macros ahead of the mean register at SS         30.6 to 75.2 ps        27.1 to 62.7 ps
hold buffers (flow's logs)                      9,141                  11,693
cells after routing besides fill and tap        119,107                121,181
==============================================  =====================  =====================

Route-19
--------

Route-19 is route-18's flow (commit 6bc1a17) on the reorder control of commit 4be8a55, in which an
errored frame held beyond the window waits for room in the release request queue. It was built in the
working checkout on 8 threads and again in run signoff-11's clean clone. After the repairs of global
route the step that clears congested gcells found none, so it moved no cell:

.. code-block:: text

   global route repair: 0 congested gcells after the repairs
   global route repair: 0 congested gcells after 0 rounds

In the routing stage's log the routed hold repair inserted 730 buffers and left setup at +2.38 ps. The
setup repair resized 10 cells (+5.16 ps), and the second hold repair inserted 59 buffers, with hold at
+4.13 ps and setup at +5.03 ps. Route-19's routed figures, from ``make check-route``,
``make check-routed-slack`` and ``make check-clocks`` on the working checkout's build:

==============================================  =====================  =====================
figure                                          route-18               route-19
==============================================  =====================  =====================
gcells congested when detailed routing starts   0                      0
router violations                               0                      0
routed setup at SS, sign-off's extraction       +15 ps                 +9 ps
routed hold at FF, sign-off's extraction        +6 ps                  +4 ps
port registers of ``clk``, spread at SS / FF    25.5 / 18.8 ps         21.4 / 15.2 ps
macros ahead of the mean register at SS         27.1 to 62.7 ps        25.2 to 65.7 ps
hold buffers (flow's logs)                      11,693                 7,479
cells after routing besides fill and tap        121,181                116,695
==============================================  =====================  =====================

Route-19's cell count is that of its routed DEF less fill, decap and tap cells, with the 42 macros
counted. How route-18's figure counted the macros was not recorded, so the two may differ by 42 in
that respect.
