Floorplan check on a bad input
==============================

``make -f flow/flow.mk check-floorplan`` reads the floorplan and placed DEFs in openroad and holds them to
the plan: the L outline and its notch, utilization over the L at the floorplan, nothing in the notch,
blockages over every gap under 14 um beside a macro, R0 or MY macros whose pin edge faces a channel,
ports on their edges, the signal and supply layers, and 16 scan chains.

On the first placement it passed 7 of 7 at each stage. A scratch copy of the placed DEF was then given
one fault: the first MAC-table macro, which sits MY against the west edge, was turned to R0, so that its
pins face the edge.

.. code-block:: text

   pass outline: 490.9 x 327.2 um, notch 40% x 45%
   pass notch: 0 objects in the notch
   pass gaps: 31 gaps under 14 um beside macros, 0 not blocked
   FAIL macros: 42 macros, 1 wrong {u_mac_table.g_way\[0\].u_sram_lo.u_macro faces 0.00 um}
   pass pins: 0 ports off their edge
   pass layers: signals M2 to M7 in the settings, supply wires on M1 M2 M8 M9
   pass chains: 16 chains hold 42324 flops
   6 passed, 1 failed

The check exited 1. The same fault on an earlier placement was caught the same way.
