First placement
===============

The first complete netlist was synthesized and taken through floorplan, scan insertion and placement
with ``make -f flow/flow.mk place``, on four threads. This is the first run of the floorplan scripts on
the block.

Outline
-------

The outline script sums the cell and macro area of the synthesized netlist and derives the L from it.

=====================================  ============
figure                                 value
=====================================  ============
cells at synthesis                     121,852
registers                              42,328
cell area at synthesis                 20,362 um2
macro area (42 macros)                 62,607 um2
L area, (cells + macros) / 0.63        131,737 um2
bounding box (3:2)                     490.86 x 327.24 um
notch (40% x 45%)                      196.34 x 147.15 um
band under the notch                   180.09 um
utilization over the L, synthesis      62.98%
utilization over the L, after scan     65.4%
SLVT share at synthesis                4.2%
=====================================  ============

The band under the notch holds the buffer's 168-um columns with 11 um to spare, so the buffer keeps
the planned arrangement. The cell count is 42% above the planned 86,000; the sizing parameter was not
changed for this run.

Placement
---------

``check-floorplan`` passed both stages (7 of 7 each): outline, utilization, nothing in the notch, 31
gaps under 14 um all blocked, 42 macros in R0 or MY facing a channel, every port on its edge, signal
layers M2 to M7 and supply wires on M1, M2, M8 and M9 only, and 16 chains holding all 42,324 scan flops
(2,816 or 2,817 a chain in ``clk``, 93 in ``pclk``). An early sign-off run on the placed DEF, made from a
scratch folder because the repository had no ``design.json`` yet, passed the tap rule on all 146,719
cells.

=======================  ===========================
figure (slow corner)     after detailed placement
=======================  ===========================
design area              88,396 um2
worst setup slack        -0.599 ns
total negative slack     -440.0 ns
worst hold slack         +0.025 ns (ideal clocks)
placement overflow       0.099
=======================  ===========================

The worst paths end at the write data of reorder-buffer banks 4 and 6. The path from
``u_reorder.u_buffer.buffer_valid[4]`` crosses the die through four load and capacitance buffers of
90 to 160 ps each, so the write-side logic of the buffer is placed far from its banks::

   u_reorder.u_buffer.buffer_valid[4]$_DFFE_PP_/QN  ...  max_cap33775/Y   1095.99
   u_reorder.u_buffer.g_bank[4].u_sram_lo.u_macro/wd_in[14]   slack -599.18 (VIOLATED)

The decap label parser misses by 350 to 430 ps on logic depth (``u_decap.u_parser.parsed_label``).
A third group comes from the ``rst_n`` bound: the reset synchronizer's bypass multiplexer passes
``rst_n`` to the logic behind it whether or not ``test_mode`` is held at 0, so the 711-ps bound on
``rst_n`` covers the whole reset fan-out (``u_mac_table.macro_ce[1]``, -0.241 ns).

Decisions taken while the scripts were brought up
-------------------------------------------------

Each of these failed once in a run of the floorplan scripts and was fixed as shown.

==========================================  ======================================  ==========================
failure                                     cause                                   fix
==========================================  ======================================  ==========================
router markers at pins on the notch edges   the router takes the notch of a         die kept as a polygon;
(``Lef58SpacingEndOfLine`` against the      polygon die as an obstruction           notch pins stand 0.1 um
notch)                                                                              back from it
rails half inside the notch                 rails lie on row edges                  core kept 0.54 um inside
                                                                                    every edge of the die
``PDN-0179``, unrepaired rail channels      an M8 strap of one net cuts the stacks  M8 meshes the M9 straps
under every M8 strap                        from every rail of the other net        over the macros only
``DPL-0033``, 74 taps under the sliver      taps placed in rows that a gap          rows under hard
blockage above the buffer                   blockage covers                         blockages are removed
                                                                                    before the taps
no rows in the 14-um channels               row pieces lose a site to the cut       channels 14.04 um, row
                                                                                    pieces from 13.5 um kept
``ODB-0045``, flop swap refused             the scan flop has more pins             each flop made anew under
                                                                                    its own name
==========================================  ======================================  ==========================

Not checked
-----------

The clock tree, routing, IR drop and sign-off DRC were not run. The cut pitches of the supply vias
follow the kit's known spacing limits but have not been through the DRC deck. The fast corner reads
renamed copies of the macros' typical views, as the slow corner does.
