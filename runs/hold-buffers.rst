Hold buffers
============

Route-4 held 7,150 hold buffers (BUFx2 4,429, BUFx4 1,947, HB2xp67 485, HB1xp67 289): 5,404 from the
repair behind the tree, 1,518 from global route and 228 after routing. With 115,970 cells after routing
against 93,638 at synthesis, they are a third of what layout added. This record classes them on
route-4, from an openroad session on its DEF and the flow's SPEF at FF, with the functional constraints
and ``scan_en`` free as in the flow. Each buffer is charged to the endpoint with the least slack on the
path it sits on, and "still needed" is the delay that endpoint would miss without its class's buffers,
counted at 15.8 ps a buffer. These figures are not sign-off's.

Classes on route-4
------------------

================================================  =========  =======  ============  =====================
class                                             endpoints  buffers  still needed  skew, launch to capture
================================================  =========  =======  ============  =====================
input ports (``net_in``, ``acc_in``, ``tm_in``,    1,978      2,464    1,004         21.8 to 55 ps
``tready``)
macro inputs                                      1,646      3,168    985           -42 to 34 ps
scan inputs (SI)                                  456        608      165           25.6 ps (median)
register to register                              876        846      45            22 to 59 ps
output ports                                      4          4        0
on no worst path                                  -          60       -
================================================  =========  =======  ============  =====================

Without any hold buffer the layout would miss hold on 1,615 endpoints (worst 42.5 ps), so about 2,200
buffers are needed and the rest pad paths that meet narrowly.

Causes and what removes them
----------------------------

* Input ports. An input's launch is the reference register's clock at its early derate, with a minimum
  input delay of 0, against a capture clock at its late derate: the 5% on-chip variation alone gives
  ``acc_in`` 21.8 ps. The ``net_in`` registers were 13 ps late and the pseudowire output's skid 31 ps
  late against the mean. Bringing the port registers to the mean (route-5) takes the second part. A
  minimum input delay of 20 ps, a registered neighbour's clock-to-output, would take most of the first,
  but it is a change of the port budgets that the specification does not make, and it is not made.
* Macro inputs. 2,071 of these buffers sit on five macros whose taps came out late: the lower macros of
  banks 0 and 1 (1.5 ps behind at FF) and the second slot-pointer macro, against 55 ps of macro hold.
  Aiming each tap at its target at both corners removes them. Route-5's taps narrow the late end but
  three macros still take less than 20 ps of advance (clock record).
* Scan inputs. Neighbours in a chain hang on different leaves (2,029 leaf changes after restitching).
  Stepping each chain from a later leaf to an earlier one would leave about 24 buffers.
* All classes. The repair behind the tree works on placement estimates and added 5,404 buffers for
  1,636 failing endpoints, and global route padded 1,518 for 16. Repairing only setup behind the tree
  and hold once on global-route parasitics would leave about the 2,200 needed. That is area recovery,
  and it is not made here.

Route-5
-------

Route-5 changed the tree (port registers and chain ends at the mean, macro taps with drive buffers)
and repairs hold after routing on sign-off's extraction:

============================  ========  ========
figure                        route-4   route-5
============================  ========  ========
hold buffers                  7,150     6,256
behind the tree               5,404     4,437
at global route               1,518     1,065
after routing                 228       743
cells after routing           115,970   115,145
============================  ========  ========

The repair after routing now adds more, since it reads sign-off's extraction and times the outputs as
sign-off does (correlation record). The classes that a
constraint or the tree removes at their cause, by the items above, are left for the area recovery.

Route-6 to route-11
-------------------

Counted from the flow's logs (``RSZ-0032``, one line for each repair); route-5's figures are those of the
table above, and its count at placement is the rest of its total:

============================  ========  ========  ========  ========  ========  ========  ========  ========
figure                        route-5   route-6   route-10  route-11  route-13  route-14  route-15  route-16
============================  ========  ========  ========  ========  ========  ========  ========  ========
hold buffers                  6,256     5,255     6,048     6,227     6,205     6,162     6,529     9,141
at placement                  11        14        14        14        14        14        14        29
behind the tree               4,437     3,625     4,102     4,102     4,478     4,478     4,478     6,956
at global route               1,065     1,063     818       818       845       845       1,302     1,382
after routing                 743       553       1,114     1,293     868       825       735       774
============================  ========  ========  ========  ========  ========  ========  ========  ========

Route-10's and route-11's routed moves of macro taps and port registers change clock arrivals after the
route, and the repair that follows on the extracted wires added 1,114 and 1,293 buffers where route-6's
added 553. The late macros
that the macro class above charged to their taps now sit 24 to 73 ps ahead of the registers (clock
record); their inputs' hold buffers were placed behind the tree, before the taps moved, and stay in the
layout, since no stage takes out a hold buffer that is no longer needed. That, and the repair behind the
tree on placement estimates, is the area recovery that is left for later work; no class was removed at
its cause in these runs.

Route-13, with the south band and a balanced tree (global-route record), adds more behind the tree
and fewer after routing, where its routed moves had one port register to move against route-11's 486;
the cause of the first was not traced. Its routed DEF holds 6,097 cells named as hold buffers, 108
fewer than the logs count; which later step took them out or changed them was not traced either.

Route-14 is route-13 up to the end of global route's repairs, and then moves 37 cells out of congested
gcells (global-route record); its counts differ from route-13's only after routing, 825 against 868.
Its routed DEF holds 6,054 cells named as hold buffers.

Route-15 keeps the nets of the signal ports as they are from global route on (global-route record), so
the hold repair at global route can no longer put a buffer on a port's own net and has to insert
behind the port's buffer. It added 1,302 buffers there against 845 on route-14, and 735 after routing
against 825. Its routed DEF holds 6,418 cells named as hold buffers, and 115,063 cells besides fill and
tap cells. Where the 457 more buffers of global route sit was not traced: the change suggests the
input ports, but it was not read from the layout.

Route-16 is route-15's flow on the repaired reorder RTL, with the SRAMs' setup and hold checks derated
by 10% (55 ps of hold at each macro input where route-15 timed 50). The repair behind the tree added
6,956 buffers against 4,478, and the layout holds 9,141 in all by the logs. Its routed DEF holds 9,124
cells named as hold buffers, and 119,107 cells besides fill, decap and tap cells. The 5 ps of macro hold
is the likely cause of most of the 2,478 more behind the tree, since about 4,000 macro inputs were
repaired to 50 ps before, but the buffers were not classed by endpoint on route-16, so that is not
shown.

Route-18 is route-16's flow on the reorder control of commit c017b8e, with a setup repair and a second
hold repair after the routed hold repair (global-route record). By the logs it holds 11,693 hold buffers:
24 at placement, 8,471 behind the tree, 1,932 at global route and 1,266 after routing (1,157 in the
first routed repair, 109 in the second). Its routed DEF holds 11,699 cells named as hold buffers, and
121,181 cells besides fill, decap and tap cells. The RTL differs from route-16's in the condition of one
register of the reorder control, yet the repair behind the tree added 1,515 more buffers than on
route-16 and the one at global route 550 more. The placement differs throughout, since the netlist
changed, but which endpoints took the extra buffers was not traced.

Route-19 is route-18's flow on the reorder control of commit 4be8a55, whose RTL differs from route-18's
in the abort condition of one operation. By the logs it holds 7,479 hold buffers: 21 at placement,
4,971 behind the tree, 1,698 at global route and 789 after routing (730 in the first routed repair, 59
in the second). Its routed DEF holds 7,474 cells named as hold buffers, and 116,695 cells besides fill,
decap and tap cells, the 42 macros included. That is 4,214 fewer buffers than route-18, most of them
behind the tree (3,500 fewer there), so the count moves by thousands between placements of nearly the
same netlist. Which endpoints account for the difference was not traced.
