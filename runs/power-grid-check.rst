Power grid check
================

``scripts/check_grid.tcl`` reads a placed DEF and fails on a macro that is loose or overlaps another, on
a supply pin that is on no supply net, and on a supply net that ``check_power_grid`` does not find to be
one connected grid. Its first run, on the placement of the flow as it stood, found two faults.

Scan-out buffers off the supplies
---------------------------------

The scan stitching runs after the first global placement and makes the 16 buffers that drive the
``scan_out`` ports. The global connections of the grid were made at the floorplan, so these cells were
left with VDD and VSS on no net. Nine of them were still there after the repairs. The stitching script
now puts each new buffer on VDD and VSS itself.

Cut-off grid under the notch
----------------------------

The reorder buffer fills the band under the notch: eight columns of two banks, with four 14-um channels
of rows between them, and a hard blockage over the sliver above the banks, whose rows were removed. Each
channel had its own M9 pair and each column its pair over the banks, but no rail in the band runs on to
the rest of the die, and M8 only meshed the M9 straps over single macros. So every channel and every
column was an island of its own, reaching the rest of the grid through no wire. The first channel is
simply the first that ``check_power_grid`` lists. The link SRAM of the reorder unit (8.36 um wide)
beside the slot column was a further island on VSS, since the pair over the slot column put only its
VDD strap over that macro.

A narrow M8 pair across the band was tried first. The grid builder refused it (``PDN-0179``) because
it cuts the stacks of the channel rails beneath it, and those rails have no other strap to reach. The
fix keeps M8 away from the rows:

* every M9 strap now runs to the edge of the die, and an M8 pair lies in the margin below the first row
  (VSS from 0.06 to 0.20 um, VDD from 0.28 to 0.42 um), joined by vias to every M9 strap of its net;
* two pairs that would touch now become one pair over the span both columns share, so the link SRAM
  and the slot column get both nets.

Results
-------

On the floorplan of the old grid and on the placement of the flow before the fix::

   FAIL scan_out_buffer_1/VDD is not on a POWER net
   FAIL 13 more supply pins are not on a supply net
   [WARNING PSM-0038] Unconnected shape on net VDD at (306.612um, 0.801um) - (320.598um, 0.819um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VDD.
   [ERROR PSM-0069] Check connectivity failed on VSS.

After the fix, on a new floorplan and placement of the same netlist::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   pass grid: 42 macros legal, every supply pin connected, VDD and VSS each one grid

===================================  ==================  ==================
figure                               before              after
===================================  ==================  ==================
supply pins on no supply net         18 (9 buffers)      0
islands of VDD at the floorplan      12                  0
islands of VSS at the floorplan      13                  0
worst setup slack after placement    not run             +0.006 ns
design area after placement          not run             83,688 um2
floorplan check, both stages         7 of 7              7 of 7
===================================  ==================  ==================

The floorplan check still passes at both stages, with supply wires on M1, M2, M8 and M9 only and no
port off its edge, and the slack check passes.

Not checked
-----------

The M8 pair below the rows is narrow, so it carries little current. It proves the grid connected, but
the band under the notch is mainly fed through its own M9 straps, which are pins of the block. IR drop,
the router and sign-off DRC on the new vias were not run.

The check in the landing check
------------------------------

``make check-grid`` runs ``scripts/check_grid.tcl`` on the placed DEF in every landing check. It failed
on the placement before this fix (eight problems: the unconnected buffer pins and both supply nets cut
into islands, PSM-0069) and passes on the fixed one.
