Routing
=======

The block is routed by ``make final``: detailed routing (``make route``) on the global route of the
clock-tree stage, a hold repair on the extracted wires of that route, filler cells in every row, the
final DEF and netlist, and the GDS merged by KLayout with the kit's memories as empty cells, which
sign-off takes as black boxes. The kit gives no metal density rules, so no metal fill is drawn, and its
antenna rules are empty, so the router's antenna check (0 violations in every run below) is the only
one. The runs below started from the placement of the same netlist (93,400 cells at synthesis) and
changed the tree, the scan stitching, the pins and the rows around the macros.

Hold buffers
------------

The clock tree of run groute-16 needed 15,237 hold buffers at the tree stage and 4,222 more at global
route. Two causes were found in its paths. The tree builder took RVT buffers by itself, and its 510 to
550 ps of latency at SS put the input-port registers 60 to 115 ps away from the mean arrival that the
port budgets count from, so every input bit of a skid buffer missed hold. The scan chains, stitched by
place before the tree, crossed a leaf at almost every flop, and a direct QN to SI connection across
two leaves missed hold at the fast corner.

The tree is now built of LVT buffers (``CTS_ARGS``), and ``flow/scan_restitch.tcl`` stitches the
chains again after the tree, leaf by leaf in snake order of the leaf drivers, then turns each chain so
that it ends at the flop nearest its scan output. A tighter skew limit on the tree (``-max_skew 30``)
was tried first and was worse (18,555 buffers).

===========================================  ==========  ==========  ==========  ==========
tree stage, from the same placement           groute-16   max skew    restitch    restitch
                                                          30 ps       only        and LVT
===========================================  ==========  ==========  ==========  ==========
clk latency at SS, least to most (ps)        501 - 545   564 - 593   511 - 548   406 - 439
leaf changes along the chains                \-          \-          2,039       1,726
endpoints missing hold before repair         5,107       6,019       3,276       1,582
hold buffers at the tree stage               15,237      18,555      14,280      4,785
===========================================  ==========  ==========  ==========  ==========

At zero margin the hold repair also pads every end that meets narrowly: at global route it added 4,414
to 5,682 buffers for 14 ends that missed. The flow now repairs hold to 1 ps under zero before routing
(``HOLD_SLACK_MARGIN``), and to zero once on the extracted wires of the route
(``flow/route_repair.tcl``).

Pins
----

The pseudowire output (``tm_pw_out``) took the west end of the south edge with the attachment-circuit
output, while the reorder output that feeds it sits beside the buffer, so its 331 wires ran 150 um
along the edge over the encap's macros. Its pins now lie between the encap and the buffer, from
x 246 to 289 um. Overflowing gcell edges west of the buffer fell from about 400 to about 100.

Rows and rails at macro edges
-----------------------------

The first detailed route (route-0, on the global route of groute-16) closed its own iterations at 18
violations, but the final check found 5,321: the M1 and M2 rails ran up to the side of every macro and
lay within spacing of, or touched, its M1 and M2 obstruction. Rows and rails now stop three sites
(0.162 um) short of a macro's sides, and rows stop a row short of its ends. A halo at the ends cut the
M8 pair under the buffer, which alone joins the buffer's channels to the grid, and left 1,001 rail
pieces unconnected, so the rails keep no halo there and the missing rows keep them away.

The next route (route-1) left 21 violations, 19 of them on M4 where a macro stood on another: the wire
to the upper macro's lowest pin, 0.048 um over its edge, came within spacing of the lower macro's
obstruction. Macros stacked in a column now stand 0.288 um (six M4 tracks) apart.

==================================  ==========  ==========  ==========  ==========
run                                 route-0     route-1     route-2     route-3
==================================  ==========  ==========  ==========  ==========
gcell edges over capacity           1,121       1,119       884         951
gcell edges short of tracks         0           0           0           0
router violations                   5,321       21          0           0
detailed route, 8 threads           92 s        52 s        37 s        38 s
worst setup, router's extraction    \-          +24 ps      \-          +11 ps
==================================  ==========  ==========  ==========  ==========

Global route counts overflow against the capacity that it keeps after holding a quarter of every
layer back for the detailed router. The edges over it lie above the lower buffer macros, whose read
pins are the lowest 37 um of their west edges, so the captured words of eight banks run west to the
bank multiplexer on M6 over the macros (the only horizontal layer there). No edge is short of real
tracks, and the detailed router closes that area without a violation, so detailed routing was started
with this overflow.

Netlist proof
-------------

``make equivalence`` now proves the routed netlist. On route-2 it ended not equivalent after 13
minutes, at a MAC table address input, and sign-off's ``equiv`` and ``rtl`` checks on route-1 found 21
registers and two macro inputs that differed. The stitching after the tree had moved the input of the
buffer that drives each scan output; where the placement had shared that buffer between the scan output
and the last flop's functional loads, those loads moved to another flop. The walk back from the scan
output now stops at the first net with another load. Route-3 was proved equal to the RTL in 36 s.

Landing checks on the route
---------------------------

``make check-route`` counts the violations in the router's report and passes only while
``signoff/pending`` lists them under ``routed_drc``. It passes on route-4 (0 violations), and it failed
on the report of route-0 and on a report that does not exist:

.. code-block:: text

   FAIL route: the router left 5321 violations (13 Lef58EolKeepOut, 4686 Metal Spacing, 622 Short), and signoff/pending has no routed_drc row
   FAIL route: the router's report build/lead/none.rpt is missing

From commit efc64e7 on, ``make check-route`` also reads the gcells that global route left congested when
detailed routing started (``5_1_grt_overflow.txt``, written by the global-route stage's last step, global-route
record), and passes only while there are none or ``signoff/pending`` lists them under
``global_route_overflow``. It passes on route-14t (no gcell left), and it failed on hand-made reports: one
gcell left with no such row, a count that disagrees with the list, and no report at all:

.. code-block:: text

   FAIL route: global route left 1 congested gcells, and chk/pending has no global_route_overflow row
   FAIL route: the flow's report of congested gcells counts 2 but lists 1
   FAIL route: the flow's report of congested gcells chk/none.txt is missing

``make check-routed-slack`` times the routed DEF in the router with the platform's extraction rules:
setup at SS with the slow libraries, then hold at FF with the fast ones. On route-4 it reads +0.032 ns
of setup and -0.021 ns of hold, which failed until ``signoff/pending`` listed it (``routed_hold``). The
router's own repair read +0.005 ns on its database, and sign-off reads +0.0047 ns on the same layout
(run signoff-1), so this check reads hold about 25 ps worse than sign-off. Its worst ends are a scan
input from ``scan_in[6]`` and scan inputs between leaves.
