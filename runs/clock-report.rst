Clock report
============

``scripts/check_clocks.tcl`` reads a DEF with a built clock tree in the open ``openroad``, with the SS
and FF Liberty as two corners, the functional constraints read after the tree (clocks propagated) and
either the placement estimate or a SPEF for each corner. For ``clk`` and ``pclk`` at each corner it
reports the clock arrival (least, mean and most) at the port registers, at all registers and at the
macro clock pins, the skew among port registers and among all registers, and the advance of each
macro's clock pin on the mean register arrival. Arrivals are taken midway between early and late, as the
port budgets are. A port register is one whose D (or scan input) comes from an input port, or whose Q
reaches an output port, through logic that the mode leaves enabled, so ``scan_en`` and ``test_mode``
add none. ``make check-clocks`` runs it on ``CLOCK_DEF`` (the clock-tree DEF by default) and writes the
report to ``CLOCK_REPORT``.

=====================  ==========================================================  ===========================
check                  bar                                                         source
=====================  ==========================================================  ===========================
tree-clk, tree-pclk    every register clock pin is reached through a buffer        specification, Clocks and scan
clocked                no register or macro clock pin without a clock at a corner  landing check (no
                                                                                   unconstrained endpoint)
port-skew              port-register skew at most 5% of the period (35.6 ps at     port budgets and the 21-ps
                       ``clk``) at each corner                                     setup uncertainty
macro-advance          every macro 20 to 80 ps ahead of the mean register at SS    specification, Clocks and scan
=====================  ==========================================================  ===========================

Port budgets count from the mean register arrival, so a port register off the mean moves the port's
timing at the neighbour by that much. A spread of 5% of the period keeps each port register within
18 ps of the middle, under the setup uncertainty that every port path carries. The macro window is the
planned 50 ps with 30 ps either way. Below 20 ps at SS the advance nearly vanishes at FF, and above
80 ps the paths into the macros lose more than a tenth of the period.

Run clocks-1
------------

The run read ``build/flow/results/4_cts.def`` (SHA-256 beginning ``dbcc35e6``), with the placement
estimate of ``setRC.tcl``. A second run on the same DEF priced clock wires on M5, as the clock-tree stage
does, to see how far the figures rest on the wire estimate. Arrivals are in ps.

=============================================  ===================  ===================  ===================  ===================
figure                                         setRC, SS            setRC, FF            M5 clock, SS         M5 clock, FF
=============================================  ===================  ===================  ===================  ===================
``clk`` registers, least / mean / most         606.6 / 666.9 /      390.1 / 450.1 /      525.3 / 553.5 /      306.0 / 330.6 /
                                               790.7                556.1                688.2                383.1
``clk`` skew, all 38,259 registers             184.1                166.1                162.9                77.2
``clk`` port registers (2,832), least / most   612.9 / 776.6        395.9 / 503.6        534.2 / 682.7        309.1 / 378.3
``clk`` port-register skew                     163.7                107.7                148.6                69.1
macro clock pins, least / mean / most          578.9 / 668.5 /      381.9 / 459.6 /      479.2 / 541.0 /      285.8 / 323.8 /
                                               793.1                551.2                628.3                374.1
macro advance, least / median / most           -126.1 / 9.3 / 88.1  -101.1 / -0.8 /      -74.8 / 25.5 /       -43.5 / 10.5 /
                                                                    68.2                 74.3                 44.8
macros within 20 to 80 ps                      16 of 42             \-                   23 of 42             \-
``pclk`` registers (96), least / most          203.9 / 223.5        125.8 / 144.3        187.4 / 191.8        102.3 / 110.3
``pclk`` port-register skew (87 registers)     19.3                 18.5                 4.2                  8.0
=============================================  ===================  ===================  ===================  ===================

The check fails on this tree, with both wire estimates::

   pass tree-clk: every one of 38259 register clock pins is reached through a buffer
   pass tree-pclk: every one of 96 register clock pins is reached through a buffer
   pass clocked: every one of 38397 register and macro clock pins is clocked at both corners
   FAIL port-skew-clk-slow: skew 163.7 ps over 2832 port registers (612.9 to 776.6 ps), bar 35.6 ps
   FAIL port-skew-clk-fast: skew 107.7 ps over 2832 port registers (395.9 to 503.6 ps), bar 35.6 ps
   pass port-skew-pclk-slow: skew 19.3 ps over 87 port registers (203.9 to 223.2 ps), bar 500.0 ps
   pass port-skew-pclk-fast: skew 18.5 ps over 87 port registers (125.8 to 144.3 ps), bar 500.0 ps
   FAIL macro-advance: slow corner, 42 of 42 macros: least -126.1 ps (u_mac_table.g_way[0].u_sram_lo.u_macro),
     median 9.3 ps, most 88.1 ps (u_encap.g_template[1].u_sram.u_macro), bar 20 to 80 ps
   5 passed, 3 failed

Late macros
-----------

The macros that are clocked after the registers are those whose tap buffer stands far from the tree
net that feeds it. Each tap buffer sits beside its macro's clock pin, so the wire from the tree to the
buffer hangs on a tree net that also clocks registers.

====================================  ======================  ===================  ===============  ==============
macros                                tree net                wire to the buffers  advance at SS    with M5 clock
====================================  ======================  ===================  ===============  ==============
MAC table, ways 0 to 2 (6)            ``clknet_7_5_0_clk``    62 to 127 um         -126 to -102     -75 to -65
MAC table, way 3 (2)                  ``clknet_7_13_0_clk``   109 to 122 um        -74 to -73       -51 to -50
reorder buffer, banks 4 to 7, upper   ``clknet_leaf_10_clk``  108 to 156 um        -61 to -46       +25 to +32
====================================  ======================  ===================  ===============  ==============

The tap choice prices wire at 0.3 ps per um, but the delay of a long clock wire grows with its square
and with the load on the shared net, and the platform's estimate of a clock wire (51 ohm/um) is nearly
three times the resistance of M5. The upper buffer banks meet the window only under the M5 price, and
the MAC table misses it under both. Putting each tap buffer at its tap point, so that it drives the
long wire itself, and bounding the wire to a tap were not tried.

Port-register skew
------------------

Of the 2,832 port registers of ``clk``, 2,801 are in the six skid buffers. The latest,
``u_mac_table.macro_we[1]`` (776.6 ps), drives a scan output (``scan_out[14]`` in the clock-tree runs).
Without it the spread is 613 to 724 ps, with the ``net_in`` skid buffer latest and the ``net_out`` and
``tm_in`` skid buffers earliest. The tree builder balances all registers alike, and the port registers
spread nearly as widely as the rest. The port skew stays open.

Failing on bad inputs
---------------------

================================================================  =================================================
input                                                             result
================================================================  =================================================
the placed DEF ``3_place.def``, without a tree                    tree-clk and tree-pclk fail (38,259 of 38,259 and
                                                                  96 of 96 clock pins behind no buffer), port skew
                                                                  50,708 ps; 3 passed, 5 failed
``4_cts.def`` with the clock pin of                               macro-advance fails with most 506.7 ps on that
``u_resolver.g_instance[1].u_sram.u_macro`` moved to the root     macro, where it was 88.1 ps on another; the
net ``clk``                                                       root's added load makes every register 75 ps
                                                                  later
a DEF that does not exist                                         ``FAIL load: ... cannot be read``; 0 passed,
                                                                  1 failed
================================================================  =================================================

The script exits 1 in each case, and ``make check-clocks`` stops. A run takes 6 to 8 minutes on four
threads and 3.6 GB.

Routed design
-------------

``make check-clocks`` now judges the routed DEF with the flow's extraction (one SPEF for both corners,
since the kit has one set of RC rules), and passes a miss only while ``signoff/pending`` lists it under
the check's name. On route-4 the tree of LVT buffers and the taps of the macros give:

==========================================  ============================  ============================
figure (route-4, SS / FF)                   run clocks-1 (cts-16 tree,    route-4 (LVT tree, routed,
                                            placement estimate)           extracted)
==========================================  ============================  ============================
``clk`` port-register skew (bar 35.6 ps)    163.7 / 107.7 ps              55.7 / 52.7 ps
``clk`` port registers, least to most       612.9 to 776.6 ps (SS)        354.2 to 409.9 ps (SS)
macro advance, least / median / most (SS)   -126.1 / 9.3 / 88.1 ps        -17.7 / 29.9 / 47.6 ps
``pclk`` port-register skew                 19.3 / 18.5 ps                1.5 / 3.0 ps
==========================================  ============================  ============================

The three misses are listed in ``signoff/pending``. Sign-off's own skew and port checks pass on the
same layout (run signoff-1), and its hold at FF, which judges what the advance leaves at the macro
inputs, passes by 4.7 ps.

Not checked
-----------

The advance at FF has no bar of its own, since fast-corner hold judges what it leaves at the macro
inputs. The ``shift`` mode is not measured.

Port registers and macros at the mean (route-5)
-----------------------------------------------

On route-4 the port registers of ``clk`` spread 55.7 ps at SS on the flow's old extraction, and 67.8 ps
on sign-off's extraction, which the correlation record adopted. The tree builder balances leaves, not
registers by their role: the access-side skid registers sat at the early end (354 ps at SS), the
pseudowire output's skid at the late end (396 ps), and the two MAC-table flops that end scan chains 15
and 16 were the latest of all (408 and 410 ps). Those two failed sign-off's port skew (47.4 ps after the
mean, bar 35.6 ps), since the stitching after the tree took each chain's last flop by its distance to
``scan_out`` alone. The macro taps of the MAC table hung on a tree net 60 to 130 um away, whose long wire
made those macros up to 17.7 ps late.

The tree script (``flow/cts_repair.tcl``) now does three things before the timing repair:

* each ``clk`` port register whose estimated arrival is more than 8 ps off the mean register moves to a
  leaf within 40 um whose registers are clocked nearer the mean;
* each ``clk`` chain ends on a flop within 8 ps of the mean, the one nearest its ``scan_out`` among them;
* each macro takes the nearest tree point whose arrival lies within 12 ps of its target (the mean less
  50 ps, less the measured delay to the macro), and where that point is over 20 um away, a BUFx12f
  beside the point drives the wire to the macro's own buffer, so the long wire hangs on neither. Three
  rounds measure and choose again. 34 of the 42 macros took a drive buffer.

Both runs below read sign-off's extraction (``flow/extraction.tcl``), at SS and FF:

==========================================  ============================  ============================
figure                                      route-4                       route-5
==========================================  ============================  ============================
``clk`` port-register skew (bar 35.6 ps)    67.8 / 62.3 ps                23.6 / 16.7 ps
``clk`` port registers, least to most (SS)  see above                     384.2 to 407.7 ps, mean 395.3
``clk`` all registers, skew                 71.7 ps (SS)                  48.9 / 44.2 ps
macro advance, least / median / most (SS)   least -28.0 ps                8.1 / 41.4 / 83.9 ps
hold buffers in the routed block            7,150                         6,256
==========================================  ============================  ============================

.. code-block:: text

   FAIL port-skew-clk-slow: skew 23.6 ps over 2819 port registers (384.2 to 407.7 ps), bar 35.6 ps, so the
     port-skew-clk-slow row of signoff/pending must go
   FAIL port-skew-clk-fast: skew 16.7 ps over 2819 port registers (239.3 to 255.9 ps), bar 35.6 ps, so the
     port-skew-clk-fast row of signoff/pending must go
   pass macro-advance: listed in signoff/pending: slow corner, 42 of 42 macros: least 8.1 ps
     (u_encap.g_tx_context[2].u_sram.u_macro), median 41.4 ps, most 83.9 ps
     (u_reorder.u_buffer.g_bank[4].u_sram_lo.u_macro), bar 20 to 80 ps

The two rows went from ``signoff/pending`` with this run. The macro advance is still outside its window
on three macros at the low end and one at the high end. The taps are chosen on the placement estimate of
the tree, and a macro's routed arrival strays from that estimate by up to about 40 ps, most where a drive
buffer feeds it over a long wire. Each attempt so far has missed the window: taps by arrival and distance
alone (route-4, -17.7 to 47.6 ps), a drive buffer with wire priced at 0.1 ps/um (21.1 to 89.4 ps) and at
0.25 ps/um (10.5 to 75.0 ps), both read on the flow's old extraction, and the nearest point within 12 ps
(route-5, 8.1 to 83.9 ps). The row stays listed with route-5's figures.
The ``shift`` mode is not measured.

Port registers and macros on the routed arrivals (route-6 to route-11)
----------------------------------------------------------------------

Route-6 changed only the cut pitch of the grid's via stacks (power-grid record), yet its port registers
of ``clk`` spread 48.2 ps at SS (364.0 to 412.2 ps) and 32.9 ps at FF, against 23.6 and 16.7 ps on
route-5. The tree stage had moved 219 port registers in one pass, each to the leaf that the placement
estimate timed nearest the mean, and many of them chose the same few leaves. A register that joins a
leaf loads it and delays every register on it, so the estimate of the port registers went from 413 to
449 ps before the moves to 414 to 480 ps after them, and the routed spread followed.

Three changes were made and measured, each on the same placement:

* route-7: the tree stage moves port registers in up to four rounds, at most two new registers on a
  leaf in a round, times the tree again after each round and takes back a move that ends farther from
  the mean (``flow/cts_repair.tcl``). The estimate went from 420.0 to 445.3 ps before to 421.4 to 443.2
  ps after (247 moves kept, 7 taken back), but routed, the port registers still spread 39.3 ps at SS.
  On route-7, timed in the open timer at the late slow corner, a leaf's routed arrival departs by 8.6 ps
  (one standard deviation over 1,575 leaves) from a straight line through the placement estimate of the
  same layout, while the registers on one leaf lie within 1.5 ps of each other (median). The estimate
  cannot rank leaves finer than that.
* route-8 to route-10: after detailed routing, the routed wires are extracted as sign-off extracts them,
  and the tree is timed on them at the slow corner alone, midway between early and late, as this report
  times it (``flow/clock_arrivals.tcl``). Each macro whose advance lies more than 18 ps from 50 ps moves
  the tap of its buffer chain to the tree net within 150 um whose sink there, with 0.15 ps per um of
  wire, gives it an advance within 12 ps of 50 ps, the nearest such net first. The touched nets are
  routed and extracted again, the tree timed again, and each port register more than 9 ps from the mean
  register joins the leaf within 30 um whose nearest register comes nearest the mean, at most three new
  registers to a leaf (``flow/clock_eco.tcl``). The hold repair follows on the extracted wires.
  Route-8 timed on the late arrival alone (36.4 ps) and route-9 let port registers join nets above the
  leaves (37.1 ps). Route-10 has one port phase, route-11 two: a register that leaves a leaf unloads it,
  so the registers left there arrive earlier, which the first phase cannot foresee and the second sees.

Arrivals in ps at SS on the flow's extraction, from ``make check-clocks``:

==========================================  ===============  ===============  ===============  ===============
figure                                      route-6          route-7          route-10         route-11
==========================================  ===============  ===============  ===============  ===============
``clk`` port registers, least to most       364.0 to 412.2   362.8 to 402.1   364.9 to 402.2   367.8 to 401.5
port-register skew, SS / FF (bar 35.6)      48.2 / 32.9      39.3 / 26.8      37.4 / 27.9      33.7 / 23.8
all registers, skew at SS                                    51.5             70.0             69.9
macro advance, least / median / most        7.4 / 46.0 /     -0.1 / 44.7 /    24.1 / 47.5 /    24.3 / 47.6 /
(bar 20 to 80)                              81.4             80.3             72.8             72.9
hold buffers                                5,255                             6,048            6,227
==========================================  ===============  ===============  ===============  ===============

.. code-block:: text

   clock_eco: macros: 0 port registers and 10 macro taps moved
   clock_eco: 2807 port registers, mean register 389.4 ps; routed arrival 362.8 to 405.5 ps; 309 moved to another net
   clock_eco: 2807 port registers, mean register 389.7 ps; routed arrival 364.9 to 402.3 ps; 177 moved to another net
   FAIL port-skew-clk-slow: skew 33.7 ps over 2822 port registers (367.8 to 401.5 ps), bar 35.6 ps, so the
     port-skew-clk-slow row of signoff/pending must go
   pass port-skew-clk-fast: skew 23.8 ps over 2822 port registers (233.5 to 257.3 ps), bar 35.6 ps
   pass macro-advance: slow corner, 42 of 42 macros: least 24.3 ps (u_reorder.u_buffer.g_bank[1].u_sram_lo.u_macro),
     median 47.6 ps, most 72.9 ps (u_mac_table.g_way[0].u_sram_lo.u_macro), bar 20 to 80 ps

(The first FAIL line is the check's way of saying that a listed miss now passes; the row went from
``signoff/pending`` with route-11.)

Both misses of the clock report are closed on route-11. Every macro lies 24.3 to 72.9 ps ahead of the
mean register (the ``macro-advance`` row left ``signoff/pending`` with route-10), and the port registers
of ``clk`` spread 33.7 ps at SS and 23.8 ps at FF. The ten macro taps moved onto nets above the leaves,
since the late macros need a tap earlier than any leaf, and the load they add there widened the spread
over all registers from 51.5 to 70 ps; routed timing absorbs it (routing record and runs table). The
hold repair after the moves adds 1,114 buffers on route-10 and 1,293 on route-11, against 553 on
route-6 (hold-buffer record).

Route-10 is the layout of the whole sign-off run signoff-4; route-11 differs from it only in the second
port phase, and is the layout of the whole sign-off run signoff-5, whose clock check passed 16 of 16
items: sign-off reads the port registers of ``clk`` at most 22.0 ps from their mean at SS, 14.5 ps at TT
and 13.7 ps at FF (bar 35.6 ps), and the clock slew at TT at 55.7 ps (bar 60). The second phase cost
3.7 ps of setup at SS in sign-off (+16.4 to +12.7 ps, signoff record).

A balanced tree (route-13)
--------------------------

Route-11's tree builder was free to spend skew on timing (39.5 ps over the registers at the tree
stage), and on the floorplans with the band under the south macros (global-route record) it gathered
the port registers of whole edges early or late: the access input's skid registers 40 to 54 ps ahead of
the network input's, which the routed moves of single registers between nearby leaves did not join.
From route-13 the tree's skew is bounded at 30 ps (the tool settings), and the builder balances the
tree: 22.0 ps at the tree stage, with an insertion delay of 472 to 494 ps at the tree stage's estimate.
Arrivals in ps at SS on the flow's extraction, from ``make check-clocks`` in run signoff-6's steps:

==========================================  ===============  ===============
figure                                      route-11         route-13
==========================================  ===============  ===============
``clk`` port registers, least to most       367.8 to 401.5   436.4 to 462.6
port-register skew, SS / FF (bar 35.6)      33.7 / 23.8      26.2 / 20.5
all registers, skew at SS                   69.9             38.7
mean register arrival at SS                 389.8            444.1
macro advance, least / median / most        24.3 / 47.6 /    25.9 / 42.3 /
(bar 20 to 80)                              72.9             67.5
hold buffers (flow's logs)                  6,227            6,205
==========================================  ===============  ===============

.. code-block:: text

   clock_eco: 2809 port registers, mean register 444.1 ps; routed arrival 436.4 to 462.6 ps; 1 moved to another net
   clock_eco: 2809 port registers, mean register 444.1 ps; routed arrival 436.4 to 462.6 ps; 0 moved to another net
   pass port-skew-clk-slow: skew 26.2 ps over 2821 port registers (436.4 to 462.6 ps), bar 35.6 ps
   pass port-skew-clk-fast: skew 20.5 ps over 2821 port registers (271.5 to 291.9 ps), bar 35.6 ps
   pass macro-advance: slow corner, 42 of 42 macros: least 25.9 ps (u_reorder.u_buffer.g_bank[3].u_sram_hi.u_macro),
     median 42.3 ps, most 67.5 ps (u_encap.g_tx_context[0].u_sram.u_macro), bar 20 to 80 ps

The port registers now fall within the bar without the routed moves, which moved one register in the
first port phase and none in the second; the latest are the MAC table's write-data registers and the
pseudowire output's registers, the earliest the attachment-circuit output's. The spread over all
registers fell from 69.9 to 38.7 ps. The insertion delay rose by 54 ps at SS, which the port budgets,
counted from the mean register, do not feel; the integration notes give the new figures.
Route-13 is the layout of the whole sign-off run signoff-6, whose clock check passed 16 of 16 items.

Route-14 keeps route-13's tree and moves 37 cells of the encap's header by under 2 um after global
route (global-route record). Its clock report, from ``make check-clocks`` in run signoff-7's steps:

.. code-block:: text

   clock_eco: 2809 port registers, mean register 444.2 ps; routed arrival 436.3 to 463.5 ps; 1 moved to another net
   clock_eco: 2809 port registers, mean register 444.2 ps; routed arrival 436.3 to 463.5 ps; 0 moved to another net
   pass port-skew-clk-slow: skew 27.1 ps over 2821 port registers (436.3 to 463.5 ps), bar 35.6 ps
   pass port-skew-clk-fast: skew 21.1 ps over 2821 port registers (271.4 to 292.5 ps), bar 35.6 ps
   pass macro-advance: slow corner, 42 of 42 macros: least 26.3 ps (u_reorder.u_buffer.g_bank[3].u_sram_hi.u_macro),
     median 42.8 ps, most 66.8 ps (u_encap.g_tx_context[0].u_sram.u_macro), bar 20 to 80 ps

The registers as a whole spread 39.4 ps at SS (route-13 38.7). The latest port registers are the
MAC table's write-data registers (463.1 and 463.5 ps), 0.9 ps later than route-13's latest.

Route-15 keeps the ports' nets as they are from global route on, and its repairs there end
differently (global-route record). Its clock report, from ``make check-clocks`` in run signoff-8's
steps:

.. code-block:: text

   clock_eco: 2809 port registers, mean register 446.4 ps; routed arrival 438.9 to 463.8 ps; 1 moved to another net
   clock_eco: 2809 port registers, mean register 446.4 ps; routed arrival 438.9 to 463.8 ps; 0 moved to another net
   pass port-skew-clk-slow: skew 24.9 ps over 2821 port registers (438.9 to 463.8 ps), bar 35.6 ps
   pass port-skew-clk-fast: skew 20.6 ps over 2821 port registers (272.8 to 293.4 ps), bar 35.6 ps
   pass macro-advance: slow corner, 42 of 42 macros: least 27.5 ps (u_mac_table.g_way[2].u_sram_hi.u_macro),
     median 43.6 ps, most 67.5 ps (u_encap.g_tx_context[0].u_sram.u_macro), bar 20 to 80 ps

The registers as a whole spread 39.8 ps at SS, and the mean register is 2.2 ps later than on route-14.
The earliest port registers are the attachment-circuit output's skid registers, the latest the MAC
table's write-data registers, as on route-14.

Route-16 is route-15's flow on the repaired reorder RTL, with the SRAMs' checks derated by 10%. After
routing the clock step moved 4 macro taps and then 21 and 15 port registers in its two rounds; two
macros (the lower MAC way 0 and the lower macro of bank 6) had no tree net within reach of their
target and kept their taps (the routing stage's log). Its clock report, from ``make check-clocks`` in
run signoff-9's steps:

.. code-block:: text

   clock_eco: 2809 port registers, mean register 448.1 ps; routed arrival 441.0 to 458.3 ps; 21 moved to another net
   clock_eco: 2809 port registers, mean register 448.1 ps; routed arrival 441.0 to 458.1 ps; 15 moved to another net
   pass port-skew-clk-slow: skew 26.3 ps over 2820 port registers (440.2 to 466.5 ps), bar 35.6 ps
   pass port-skew-clk-fast: skew 18.9 ps over 2820 port registers (279.8 to 298.8 ps), bar 35.6 ps
   pass macro-advance: slow corner, 42 of 42 macros: least 30.6 ps (u_encap.g_template[1].u_sram.u_macro),
     median 45.4 ps, most 75.2 ps (u_mac_table.g_way[0].u_sram_lo.u_macro), bar 20 to 80 ps

The registers as a whole spread 53.3 ps at SS (route-15 39.8). The latest port register at SS is a
resolver frame-holding register of stream 0 (466.5 ps), 8.4 ps after the latest that the clock step
saw, since the step counts 2,809 port registers and the report 2,820; which eleven the step leaves out
was not traced. The earliest is the first flop of the ``clk`` reset synchronizer (440.2 ps).


Route-18 is route-16's flow on the reorder control of commit c017b8e, with the macros' routed moves in
two phases (commit 6bc1a17). On route-17, the same RTL with one macro phase, three taps joined one tree
net in that phase and the upper macro of bank 5 on it fell to 19.5 ps ahead, out of the band. On
route-18 the first macro phase moved 16 taps and the second 6; the lower macro of bank 6 and the upper
macro of bank 7 had no tree net within reach of their target and kept their taps. The port phases then
moved 173 and 52 registers (the routing stage's log). Its clock report, from ``make check-clocks`` in
run signoff-10's steps:

.. code-block:: text

   clock_eco: macros: 0 port registers and 16 macro taps moved
   clock_eco: macros: 0 port registers and 6 macro taps moved
   clock_eco: 2809 port registers, mean register 436.3 ps; routed arrival 422.1 to 468.6 ps; 173 moved to another net
   clock_eco: 2809 port registers, mean register 436.4 ps; routed arrival 416.0 to 451.8 ps; 52 moved to another net
   pass port-skew-clk-slow: skew 25.5 ps over 2821 port registers (423.2 to 448.7 ps), bar 35.6 ps
   pass port-skew-clk-fast: skew 18.8 ps over 2821 port registers (269.5 to 288.3 ps), bar 35.6 ps
   pass macro-advance: slow corner, 42 of 42 macros: least 27.1 ps (u_reorder.u_buffer.g_bank[6].u_sram_lo.u_macro),
     median 45.1 ps, most 62.7 ps (u_mac_table.g_way[0].u_sram_hi.u_macro), bar 20 to 80 ps

The registers as a whole spread 52.2 ps at SS (414.5 to 466.7 ps, mean 436.5 ps). The earliest port
registers are the access input's skid registers, the latest the network input's. At FF the
macros lead by 6.1 to 38.4 ps; the upper macros of banks 4 and 5 lead by 6.9 and 6.1 ps there.

Route-19 is route-18's flow on the reorder control of commit 4be8a55. The first macro phase moved 7
taps and the second 8, and the port phases then moved 46 and 22 registers (the routing stage's log).
Its clock report, from ``make check-clocks`` on the working checkout's build of route-19:

.. code-block:: text

   clock_eco: macros: 0 port registers and 7 macro taps moved
   clock_eco: macros: 0 port registers and 8 macro taps moved
   clock_eco: 2808 port registers, mean register 422.0 ps; routed arrival 411.6 to 434.4 ps; 46 moved to another net
   clock_eco: 2808 port registers, mean register 422.0 ps; routed arrival 409.9 to 431.3 ps; 22 moved to another net
   pass port-skew-clk-slow: skew 21.4 ps over 2819 port registers (410.7 to 432.1 ps), bar 35.6 ps
   pass port-skew-clk-fast: skew 15.2 ps over 2819 port registers (254.4 to 269.6 ps), bar 35.6 ps
   pass macro-advance: slow corner, 42 of 42 macros: least 25.2 ps (u_mac_table.g_way[3].u_sram_lo.u_macro),
     median 43.1 ps, most 65.7 ps (u_encap.g_tx_context[3].u_sram.u_macro), bar 20 to 80 ps

The registers as a whole spread 40.3 ps at SS (405.8 to 446.1 ps, mean 422.1 ps), against 52.2 ps on
route-18. The earliest port registers at SS are the traffic manager input's skid registers, the latest
the MAC table's macro write data. At FF the macros lead by 10.0 to 41.0 ps.
