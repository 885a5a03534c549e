Goldeneye-PWE integration notes
===============================

Goldeneye-PWE is delivered as one hard block, ``goldeneye_pwe``, for ASAP7. The chip holds eight copies,
each beside its own network MAC and MACsec block, which fills the notch of the block's L-shaped outline.
Ports, registers and reset behaviour are given in Goldeneye-PWE interface, and the design in
Goldeneye-PWE specification.

Clocks
------

========  ========  =====================================================
Clock     Period    Use
========  ========  =====================================================
``clk``   711.1 ps  each stream port, the data path and the register file
``pclk``  10 ns     the APB slave only, asynchronous to ``clk``
both      10 ns     scan shift (``shift`` mode)
========  ========  =====================================================

The block's own trees start at its clock pins. Their insertion delay, the mean clock arrival at the
registers, is the latency that the port budgets count from (route-19, the clock report of run
signoff-11's steps, on the wires extracted as sign-off extracts them):

========  ===================  ===================  ===============================
Clock     SS, 0.63 V, 100 C    FF, 0.77 V, 0 C      Registers, least to most at SS
========  ===================  ===================  ===============================
``clk``   422.1 ps             259.9 ps             405.8 to 446.1 ps (38,355)
``pclk``  131.0 ps             78.6 ps              130.4 to 131.9 ps (96)
========  ===================  ===================  ===============================

The ``clk`` tree is built balanced, so its insertion delay is 32 ps longer at SS than on the layout of
release 1.0 (route-11, 389.8 ps). The port registers of ``clk`` lie within 21.4 ps of each other at SS
(410.7 to 432.1 ps) and 15.2 ps at FF (2,819 registers), and sign-off's port-skew items pass (run
signoff-11). The project aims at 35.6 ps for the spread. The SRAMs are clocked 25.2 to 65.7 ps ahead of
the mean register at SS (10.0 to 41.0 ps at FF).

Timing is constrained with 21 ps of setup and 8 ps of hold uncertainty on both clocks and 5% on-chip
variation. The chip must deliver ``clk`` to the block
and to the registers at the far end of each stream port (network MAC, traffic manager, access side)
with a skew that fits inside the port budgets below. The two clocks need no phase relation, because
every crossing inside the block is synchronized.

Resets
------

``rst_n`` and ``presetn`` are active low and may be driven asynchronously. Each is synchronized in its
own domain for assertion and release. ``rst_n`` must stay low for at least two cycles of ``clk``, and
``presetn`` for at least three cycles of ``pclk``. The two resets may be applied in any order or alone.
After ``rst_n`` the block sweeps its MAC table, and the input ``tready`` signals rise at the 2,052nd
``clk`` edge after ``rst_n`` rises (1.46 us). In ``test_mode`` the synchronizers are bypassed and the
ports drive the resets directly.

Port timing
-----------

The budget is the part of the clock cycle that belongs to the logic outside the block, on inputs and on
outputs. It is measured from the mean clock arrival at the block's port registers, with 0 as the
minimum delay. Each stream input goes straight to a register and each output comes from one, so the
outside logic must keep to its budget for each of them. Inputs are timed with a BUFx4 driver and
outputs with a 10-fF load.

=============================================  ======================  ======  ===============================
Port                                           Edge of block           Budget  Mode
=============================================  ======================  ======  ===============================
``acc_in_*``                                   west                    285 ps  ``func``
``apb_*``                                      west                    4 ns    ``func``, in ``pclk``
``tm_in_*``, ``tm_ac_out_*``, ``tm_pw_out_*``  south                   355 ps  ``func``
``net_in_*``                                   notch, vertical edge    320 ps  ``func``
``net_out_*``                                  notch, horizontal edge  320 ps  ``func``
all ports                                      as above                4 ns    ``shift``, both clocks at 10 ns
=============================================  ======================  ======  ===============================

Pins and outline
----------------

The outline is an L in a 3:2 bounding box, with a notch at the northeast corner of 40% of the width by
45% of the height. The notch belongs to the network MAC and MACsec block, and the block places nothing
there. The outline follows the synthesized area at 63% utilization over the L: 16,800 um2 of cells and
62,607 um2 of macros give a box of 480.33 by 320.22 um, a notch of 192.13 by 144.18 um from x 288.198
um and y 176.04 um, and 126,110 um2 over the L.

The table gives the pins of the routed block (run route-3).

=============================================  ====  ============================================  ======  ==========
Port group                                     Pins  Edge and span                                 Layers  Mean pitch
=============================================  ====  ============================================  ======  ==========
``acc_in_*``, ``apb_*``, clocks, resets, scan  434   west, y 2.2 to 150.9 um, below the MAC table  M4      0.34 um
``tm_ac_out_*``                                333   south, x 2.2 to 131.2 um, west of the encap   M5, M7  0.39 um
``tm_in_*``                                    317   south, x 133.5 to 244.9 um, under the encap   M5, M7  0.35 um
``tm_pw_out_*``                                333   south, x 246.2 to 288.8 um, between the       M5, M7  0.13 um
                                                     encap and the buffer
``net_in_*``                                   293   notch's vertical edge, y 178.2 to 318.0 um    M4      0.48 um
``net_out_*``                                  293   west end of the notch's horizontal edge,      M5, M7  0.15 um
                                                     x 290.3 to 333.4 um
=============================================  ====  ============================================  ======  ==========

A stream port has 291 pins plus its ``tuser`` (2, 20, 26 or 42), the APB port has 84, and the clocks,
resets and test ports 38.
Pins stand 0.4 um clear of the M9 straps that cross their edge and 1 um clear of the M8 straps, and the
pin script stops if a stretch of edge has fewer than twice as many free tracks as pins. Pins on the notch's edges stand 0.1 um back from it.
``net_in`` and ``net_out`` face the network MAC across the notch's edges, and the chip needs no routing
around the block for them.

Outline in the views
~~~~~~~~~~~~~~~~~~~~

The routed DEF gives the die as a polygon of six corners, in microns from the block's origin:

    (0, 0), (0, 320.22), (288.198, 320.22), (288.198, 176.04), (480.33, 176.04), (480.33, 0)

LEF gives a macro's footprint as its ``SIZE`` rectangle, unless the technology defines an overlap layer
on which the macro can draw a polygon. The kit's technology LEF has that layer's definition commented
out, so the abstract cannot state the L as a footprint, and its ``SIZE`` is the bounding box, 480.33 by
320.22 um. An ``OVERLAP`` statement against the kit's technology LEF names an undefined layer, and
OpenROAD then drops every obstruction of the macro (warning ODB-0176), so the abstract has none.

The obstructions can follow the L. On every layer that the block draws on, M1 to M9 and the base
layers, they cover the two rectangles (0, 0) to (480.33, 176.04) and (0, 176.04) to (288.198, 320.22),
and nothing in the notch. The pad layer carries nothing of the block and stays free, so the chip's grid
can reach the M9 supply pins from above. The views step stops if any instance, pin or wire of the
routed database reaches into the notch.

================================  ============================  ============================
Property                          LEF abstract                  Chip takes it from
================================  ============================  ============================
footprint for placement and       bounding box (``SIZE``)       the DEF polygon above
overlap checks
routing obstructions              the L, M1 to M9 and base      the LEF
                                  layers
notch                             free on every layer           the LEF
supply pins                       M9, pad layer free above      the LEF
================================  ============================  ============================

The chip must apply this keep-out:

* Nothing of the chip lies inside the L, and the block's footprint in placement and overlap checks is
  the polygon, not ``SIZE``. A tool that takes the footprint from the LEF sees the network MAC in the
  notch as an overlap with the block.
* Every shape in the notch stands at least 0.1 um from both of its edges, on every layer.

The block's own shapes stand back from the notch's edges as the table gives (GDS of route-4). The
widest spacing that the technology LEF asks below M8 is 0.072 um, between wide and narrow metal on M4 to
M7. On M8 and M9 the wide-metal spacing of 0.5 and 1.0 um applies only to shapes that run side by side
over 1.8 um or more, and the block's M9 reaches the notch only with strap ends at most 1.6 um wide. With
0.1 um of keep-out every pair of shapes across an edge is at least 0.131 um apart.

=============================  ======================
Layers                         Nearest to the notch
=============================  ======================
M2, M3                         0.031 um
V2                             0.036 um
M9 (strap ends)                0.040 um
M4 to M7, V3 to V6             0.085 um
signal pins (M4, M5, M7)       0.100 um
cells, wells and implants      0.518 um
M1, M8, V1, V7, V8             0.520 um
=============================  ======================

Power
-----

The block's supply pins are its VDD and VSS straps on M9, 0.544 um wide in pairs, placed over every
channel and each macro column, inside each end of the wide spans of rows, and at most 16 um apart over
the rows. The chip grid connects to them from above. Signals use M1 to M7 only. Inside the block M8 meshes the M9 straps over the macros, and via
stacks from the rails to M9 pass M8 over the rows, so the chip routes no signal across the block.

The specification allows a static IR drop of 3% on each rail. Sign-off measures the block from its M9
pins, held ideal, down to the cells, and the block keeps that share under 2.7%: 1.55% on VDD and 1.75% on
VSS in run signoff-12 (route-19), at the workload's power. The drops of the two levels add, so the chip's
grid must deliver each rail to the block's M9 pins within the rest, 0.3% (1.9 mV at 0.63 V) with the
block at 2.7%, or 1.25% (7.9 mV) on VSS, the worse rail, against the measured figures. The chip feeds the M9 pairs from above through the
pad layer, which the abstract leaves free. The memory release gives 103.5 mW of
static IR current for the block's 42 macros (27 at 3 mW, 15 at 1.5 mW).

Scan
----

==================  ===============================================
Port                Use
==================  ===============================================
``scan_en``         shift enable, which also opens every clock gate
``test_mode``       bypasses both reset synchronizers
``scan_in[14:0]``   inputs of chains 0 to 14, clocked by ``clk``
``scan_in[15]``     input of chain 15, clocked by ``pclk``
``scan_out[15:0]``  chain outputs, same clocks as the inputs
==================  ===============================================

Sixteen chains are stitched by location in the layout, in snake order over bands of the die, and no
chain mixes the two clocks. The kit's scan flops have only an inverted output, so every stage inverts
the shifted bit, and a chain of *n* flops returns its input inverted *n* times. The flow's scan report
(``scan_chains.txt``) gives the length of each chain and the order of its flops. Shift runs at
100 MHz on both clocks with 4 ns of port budget. ``scan_en`` and ``test_mode`` must be 0 in functional
mode.

Views
-----

``make views`` writes the hand-off views of the routed block to ``build/flow/views``. Every file comes
from the routed database of the same run as the GDS, so a new route brings new views, and the step runs
again only when that database, the netlist, the GDS, the constraints or the view script change.
``make check-views`` then holds the views to the netlist, the pin plan and the routed block's own timing.

==================================  ==============================================================
File                                Contents
==================================  ==============================================================
``goldeneye_pwe.gds``               the routed layout that sign-off reads, with the kit's cells
                                    merged and empty SRAMs
``goldeneye_pwe.lef``               abstract: bounding box, obstructions over the L, signal pins on
                                    M4, M5 and M7, VDD and VSS on M9
``goldeneye_pwe_slow.lib``          timing model at SS, 0.63 V, 100 C
``goldeneye_pwe_typical.lib``       timing model at TT, 0.70 V, 25 C
``goldeneye_pwe_fast.lib``          timing model at FF, 0.77 V, 0 C
``goldeneye_pwe_<corner>.spef``     parasitics of the routed wires, one file for each model
``goldeneye_pwe.v``                 the final netlist, scan chains stitched
``constraints/``                    ``func.sdc`` and ``shift.sdc``, the files that they source, and
                                    ``mean_arrival.tcl``
==================================  ==============================================================

Each timing model is written in a session that has read only the libraries of its own corner, because
with several corners loaded the fast model can take the slow corner's clock-to-output delays. The models
follow the functional constraints behind the clock tree: clocks are propagated and the port budgets are
taken from the mean clock arrival, as in sign-off. The input drivers are left out of these constraints
(``::timing_views`` is set), so that the chip's own driver of the clock port is the only one in the
arcs. An arc therefore starts at the block's clock pin, with the tree inside it, and is given against
the slew at the pin and the load on the output.

The setup and hold values of the inputs carry the block's on-chip variation (5% on cells and wires, 10%
on the SRAMs). The clock-to-output delays do not, and take the chip's derate on the block's cell like
any other cell delay. The chip must therefore time the models with ``set_timing_derate -early 0.95
-late 1.05``, as the block's constraints do, and must not derate the block's checks again
(``-cell_check``).

``make check-views`` compares each model with the routed block timed alone on its extracted wires, in
the flow's timer, under the same clocks, derates, output load and a 30-ps input slew. It takes every data port of the
functional mode, that is every port but the clocks, the resets, ``scan_en`` and ``test_mode``, and gives
the worst difference in each bus or single port: setup and hold slack at inputs, late and early arrival
at outputs. A difference over 5 ps, below the 8 ps of hold uncertainty, or an arc that only one side
has, fails the check. On route-4 (run views-check) the largest differences were these.

======  ===============================  ==========  ==============
Corner  Input setup                      Input hold  Output arrival
======  ===============================  ==========  ==============
SS      0 to 2.93 ps more in the model   0.31 ps     0.89 ps
TT      0 to 2.93 ps more in the model   0.43 ps     0.55 ps
FF      0 to 2.94 ps more in the model   0.45 ps     0.38 ps
======  ===============================  ==========  ==============

On route-5, in the views check of the signoff-2 run, every port group of each model lies within 2.96 ps
of the routed block at SS, TT and FF, over the same 1,997 ports, and on route-10, in the views check of
the signoff-4 run, within 2.93 ps at each corner (46 port groups). The views of route-11, the layout
of the signoff-5 run, were written and checked in that run: within 2.93 ps at SS, TT and FF over the same
46 port groups. The views of route-13, the layout of the signoff-6 run, were written and checked in that
run: within 2.83 ps at SS, 2.85 ps at TT and 2.90 ps at FF over the same 46 port groups. The views of
route-15, the layout of the signoff-8 run, were written and checked in that run: within 2.78 ps at SS,
2.79 ps at TT and 2.85 ps at FF over the same 46 port groups. The views of route-16, the layout of the
signoff-9 run, were written and checked in that run: within 2.71 ps at SS, 2.70 ps at TT and 2.72 ps at
FF over the same 46 port groups. The views of route-18, the layout of the signoff-10 run, were written
and checked in that run: within 2.88 ps at SS and 2.89 ps at TT and FF over the same 46 port groups.
The views of route-19, the layout of the signoff-11 and signoff-12 runs, were written and checked in
both: within 2.82 ps at SS and TT and 2.83 ps at FF over the same 46 port groups.

The open ``openroad`` reads the models as written, but times the routed block itself with up to 17.8 ps
more hold slack at SS (9.0 ps at FF) at some inputs. Against that timer the models are pessimistic by
as much at input hold, and by up to 10.3 ps at input setup, while the outputs agree within 0.83 ps
(run views-check).

The kit has one set of extraction rules with a single model, so the three SPEF files are one extraction
written three times. Each holds the 274.4 pF of the flow's own SPEF over the same 120,635 nets
(route-4), and only the numbering of nodes and the split of a few wires differ. The corners differ in
the cell libraries alone.

The constraints of the views are copies of ``constraints/`` in which the sign-off installation's
helper, which finds the register nearest the mean clock arrival for the port budgets, is replaced by
``mean_arrival.tcl``. That file names the register that the SS session found for each clock, so the
copies read on their own, and on this netlist only. ``make check-views`` reads both modes with them on
the routed block.

Estimates
~~~~~~~~~

The kit ships one typical view of each SRAM. The SS and FF sessions read copies of it under their own
library names, with its arcs and its setup and hold checks derated by 10%, so every figure of the SS and FF models that passes through an SRAM is
an estimate. The port arcs pass through none, because every port goes straight to or from a register.
They depend on the SRAMs only through the typical input capacitance of the SRAM clock pins on the
tree. The ``minimum_period`` of the clock pin covers every internal path, SRAM paths among them, and is
an estimate (700.3 ps at SS, 410.5 ps at FF, route-4). At SS it is set by a register-to-register path
of the header checksum with 10.9 ps of slack, and the worst path through an SRAM has 49.6 ps. The TT
model reads the kit's typical SRAM views as they are, still derated by 10% as the constraints derate
them at every corner.

Known limits
~~~~~~~~~~~~

=========  ==========================================================================================
View       Limits
=========  ==========================================================================================
GDS        The SRAMs are empty cells, since the kit's memories have no layout. The die-area layer
           (235/0) holds the bounding box, so it covers the notch.
LEF        The footprint is the bounding box (see Outline in the views). Antenna values are not given.
           Every layer from M1 to M9 is blocked over the whole L, so the chip routes nothing across
           the block below the pad layer.
Liberty    Functional mode only: ``scan_en`` and ``test_mode`` have no arcs, and the ``shift`` mode
           has no model. Exceptions with ``-to`` or ``-through`` are left out, so the bounds between
           ``clk`` and ``pclk`` act inside the block only. No power figures. Input setup is up to
           2.9 ps optimistic against the routed block in the flow's timer.
SPEF       One extraction model for every corner.
Netlist    Logic cells only, without filler, tap and decap cells.
SDC        The reference registers of the port budgets are named, so the constraints fit this netlist
           only.
=========  ==========================================================================================

The following was not checked:

* the models against flat timing of the block in a chip, since no chip exists yet
* antenna values, which the abstract does not carry
* whether a chip's power router reaches the M9 supply pins under the abstract's M9 obstruction, with
  the pad layer above left free
* a chip floorplan with the network MAC in the notch, and the overlap checks of its tools
