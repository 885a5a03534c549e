Views check
===========

``make check-views`` holds the hand-off views to the netlist, the pin plan and the routed block's own
timing. It reads the views as text for the pins, the buses and the outline, reads the constraints of
both modes on the routed block, and times each data port twice at each corner: on the routed block with
its extracted wires, and on the model alone, both in the flow's timer under the same clocks, derates,
load and a 30-ps input slew. A difference over 5 ps in any bus or single port fails. Sign-off judges
none of this at the block's own level.

Run views-1
-----------

The run wrote the views from the routed results of route-4 (``6_final.odb``, ``.def``, ``.v``, ``.gds``)
and checked them, on 4 threads. ``make views`` took 2 min 17 s for three sessions, and ``make
check-views`` 35 s.

.. code-block:: text

   pass lef_pins: 2003 signal pins of goldeneye_pwe.lef against the netlist
   pass liberty_pins_typical: 2003 pins and 23 buses of goldeneye_pwe_typical.lib against the netlist
   pass pin_edges: 434 west, 293 notch_vertical, 293 notch_horizontal, 983 south
   pass lef_outline: 19 layers blocked over the L, the notch from x 288.198 y 176.04 left free
   pass constraints_shift: shift.sdc reads on the routed block, with budgets from
     u_resolver.g_stream[1].u_stream.g_beat[3].entry[245]$_DFF_P_/CLK and u_apb.apb_prdata[9]$_SDFF_PP0_/CLK
   pass model_slow: 46 port groups, worst difference 2.93 ps against the routed block (at most 5.0)
   pass model_fast: 46 port groups, worst difference 2.94 ps against the routed block (at most 5.0)

Every check passed at SS, TT and FF. The worst differences were all at input setup, where the model
reads 0 to 2.94 ps more slack than the routed block. Input hold stayed within 0.45 ps and output
arrival within 0.89 ps.

=====================================  ==================================  ==================================
View                                   before (views as written at         after
                                       route-4 before this run)
=====================================  ==================================  ==================================
timing models                          SS, FF                              SS, TT, FF
SPEF                                   2 files                             3 files, 274.4 pF each
LEF obstructions                       bounding box on 20 layers, notch    the L on 19 layers, notch and pad
                                       and pad layer blocked               layer free
``lef_outline`` on that abstract       FAIL, 21 faults                     pass
constraints                            read only with the sign-off         read alone, reference registers
                                       installation                        named in ``mean_arrival.tcl``
=====================================  ==================================  ==================================

Causes and fixes
----------------

The first comparison of a model with the routed block matched at the inputs only with the block's 5%
on-chip variation applied on both sides, and at the outputs only with it left off the model. The writer
puts the derate into the setup and hold values, which a timer does not derate again, and leaves the
clock-to-output delays to the chip's derate on the block's cell. The check therefore sources the block's
own ``common.tcl`` in both sessions, and the integration notes tell the chip to derate the model's
delays but never its checks.

The first run of the notch test in the views step stopped on 30 shapes in the notch, one on every
layer from the wells to the pad layer. They were the router's own obstructions over the notch, which
the layout never draws; a KLayout read of the route-4 GDS found nothing in the notch but the die-area
box. The test now leaves the router's obstructions out and looks at instances, pins, wires and supply
wires.

An ``OVERLAP`` obstruction with the L as a polygon was tried against the kit's technology LEF, whose
overlap layer is commented out. OpenROAD warned of an undefined layer (ODB-0176) and dropped all 38
obstructions of the macro. With a copy of the technology LEF in which the layer is defined, it kept the
polygon. The abstract therefore draws the L with obstructions only and keeps the bounding box as its
size.

Seen to fail
------------

Copies of the views were made with one fault each, and the views step was given a DEF with one wire
added in the notch.

.. code-block:: text

   slow Liberty without the pin net_out_tdata[7]:
   FAIL liberty_pins_slow: 2002 pins and 23 buses of goldeneye_pwe_slow.lib against the netlist: 1 faults,
     net_out_tdata[7] missing
   FAIL model_slow: 46 port groups, worst difference 2.93 ps against the routed block (at most 5.0):
     2 faults, net_out_tdata[7] late: block 49.926086, model untimed, net_out_tdata[7] early: block 536.011780,
     model untimed

   fast Liberty with the hold values of acc_in_tvalid 10 ps higher:
   FAIL model_fast: 46 port groups, worst difference 10.07 ps against the routed block (at most 5.0):
     1 faults, acc_in_tvalid hold off by -10.07 ps

   LEF with the pin net_in_tdata[0] moved 5 um west of the notch:
   FAIL pin_edges: 434 west, 292 notch_vertical, 293 notch_horizontal, 983 south; 1 off their edge:
     net_in_tdata[0] on M4 at 282.798 178.224 283.098 178.248 (edge notch_vertical)

   the abstract as written before, over the bounding box:
   FAIL lef_outline: 20 layers blocked, 21 faults: Pad blocked, LVTN reaches into the notch, ...

   the views step on the routed DEF with an M5 wire of VDD from x 380 to 400 um at y 250 um:
   views: 1 shapes lie in the notch, such as supply net VDD (M5)

A corner whose model is missing fails as ``FAIL files: ... goldeneye_pwe_nominal.lib is missing``.

Open timer
----------

The flat and model sessions were also run in the open ``openroad`` at SS and FF, 4 minutes and 2.1 GB
for each flat session. OpenROAD reads the models as the flow's timer does, but times the routed block
itself differently: up to 17.8 ps more hold slack at SS and 9.0 ps at FF at some inputs (the bits of
``acc_in_tdata``, ``acc_in_tkeep``, ``net_in_tdata`` and ``tm_in_tdata``), and the outputs within
0.41 ps. Against OpenROAD's own timing of the block the models are therefore pessimistic there.

======  ====================  ==================  ================
Corner  Input setup           Input hold          Output arrival
======  ====================  ==================  ================
SS      -10.31 to +0.53 ps    -17.80 to +0.28 ps  within 0.83 ps
FF      -2.36 to +0.57 ps     -8.99 to -0.02 ps   within 0.47 ps
======  ====================  ==================  ================

The difference lies between the two timers on the same DEF and SPEF, and was not traced further. The
routing record gives the flow's routed hold check as about 25 ps worse than sign-off on route-4, in the
same direction.

Not checked
-----------

The models were not timed in a chip, the shift mode has no model, and the keep-out of the notch was
derived from the route-4 GDS and the technology LEF's rules, not from a chip's DRC run. The chip tools'
handling of the bounding-box footprint with the network MAC in the notch was not tried.
