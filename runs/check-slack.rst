Slack check on bad inputs
=========================

``make check-slack`` times the placed DEF with the functional constraints at the slow corner, with ideal
clocks and wires estimated from the placement, as the flow's own report does (``scripts/check_slack.tcl``).
It fails on a negative worst setup slack unless ``signoff/pending`` has a ``placed_setup`` row with a
figure in ns, and then fails if the slack is worse than that figure. A row that is left once the slack
meets fails it as well, and so does a design that cannot be read or timed.

It was run on the placement of place-10 and on a scratch copy of that DEF in which one register at the
end of a critical path of the reorder control (``u_reorder.u_control.y2_abort``) was moved to the
southwest corner of the die.

.. code-block:: text

   pass slack: worst setup slack +0.016 ns after placement, slow corner, functional mode
   FAIL slack: worst setup slack -0.721 ns after placement, and .../none has no placed_setup row
   FAIL slack: worst setup slack -0.721 ns is worse than the -0.100 ns that .../pending_tight lists
   FAIL slack: worst setup slack -0.721 ns is worse than the -0.300 ns that .../pending_loose lists
   pass slack: worst setup slack -0.721 ns, no worse than the listed -0.800 ns
   FAIL slack: worst setup slack +0.016 ns meets, so the placed_setup row of .../pending_loose must go
   FAIL slack: the placed design could not be timed: ORD-0003

=================================  =================  ==========  ======
input                              listed figure      slack       result
=================================  =================  ==========  ======
placement of place-10              none               +0.016 ns   pass
one register moved                 none               -0.721 ns   fail
one register moved                 -0.100 ns          -0.721 ns   fail
one register moved                 -0.300 ns          -0.721 ns   fail
one register moved                 -0.800 ns          -0.721 ns   pass
placement of place-10              -0.300 ns          +0.016 ns   fail
missing DEF                        none                           fail
=================================  =================  ==========  ======

The check agrees with the flow's report of the same placement to the picosecond. Reading the DEF in the
router takes 7 seconds, against two and a half minutes in openroad (+0.017 ns there), so the target runs
it in the router. Hold is not checked here, since it is repaired after the clock tree.
