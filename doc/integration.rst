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

Timing is constrained with 21 ps of setup and 8 ps of hold uncertainty on both clocks and 5% on-chip
variation. The block's own trees start at the clock pins. The chip must deliver ``clk`` to the block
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
Pins stand 1 um clear of the M9 straps near them, and the pin script stops if a stretch of edge has
fewer than twice as many free tracks as pins. Pins on the notch's edges stand 0.1 um back from it.
``net_in`` and ``net_out`` face the network MAC across the notch's edges, and the chip needs no routing
around the block for them.

Power
-----

The block's supply pins are its VDD and VSS straps on M9, 1.6 um wide in pairs, placed over every
channel and each macro column and at most 40 um apart elsewhere. The chip grid connects to them from
above. Signals use M1 to M7 only. Inside the block M8 meshes the M9 straps over the macros, and via
stacks from the rails to M9 pass M8 over the rows, so the chip routes no signal across the block.

The specification allows a static IR drop of 3% on each rail, and the block closes that figure from
its M9 pins down to the cells. The chip's grid down to those pins adds its own drop, so the chip team
must hold its share of the supply budget above the block's pins. The memory release gives 103.5 mW of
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

=============================  ==================================================================
File                           Contents
=============================  ==================================================================
``goldeneye_pwe.gds``          the routed layout with the kit's cells merged and empty SRAMs
``goldeneye_pwe.lef``          abstract: outline, signal pins on M4, M5 and M7, VDD and VSS on M9
``goldeneye_pwe_slow.lib``     timing model at SS, 0.63 V, 100 C
``goldeneye_pwe_fast.lib``     timing model at FF, 0.77 V, 0 C
``goldeneye_pwe_slow.spef``    parasitics of the routed wires
``goldeneye_pwe_fast.spef``    the same parasitics
``goldeneye_pwe.v``            the final netlist, scan chains stitched
``constraints/``               ``func.sdc`` and ``shift.sdc`` with the files that they source
=============================  ==================================================================

Each timing model is written in a session that has read only the libraries of its own corner, because
with both corners loaded the fast model can take the slow corner's clock-to-output delays. The models follow
the functional constraints behind the clock tree: clocks are propagated and the port budgets are taken
from the mean clock arrival, as in sign-off. The input drivers are left out of these constraints
(``::timing_views`` is set), so that the chip's own driver of the clock port is the only one in the
arcs. An arc therefore starts at the block's clock pin, with the tree inside it, and is given against the
slew at the pin and the load on the output.

The kit has one set of extraction rules with a single model, so the two SPEF files are one extraction
written twice. Both hold the same capacitance and total resistance as the flow's final report, and
only the numbering of nodes and the split of a few wires differ. The corners differ in the cell
libraries alone.

The abstract blocks every layer that the block uses, M1 to M9 and the pad layer, over the whole
bounding box. The kit's technology has no overlap layer, so a LEF cannot draw the L, and the notch is
blocked with the rest.

The following was not checked:

* the models against flat timing of the block in a chip, since no chip exists yet
* paths under exceptions with ``-to`` or ``-through``, which the models leave out (the bounds between
  ``clk`` and ``pclk`` act inside the block only)
* the ``shift`` mode, which has no timing model
* antenna values, which the abstract does not carry
* a connection of the chip's grid to the M9 supply pins through the blocked pad layer
* placement of the network MAC in the notch, which needs the notch taken out of the abstract's
  obstructions

The SDC files source the sign-off installation's helper for ``at_mean_arrival`` from its installed
path, and that file is not among the views.
