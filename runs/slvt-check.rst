SLVT share check
================

The specification allows SLVT cells to be at most 35% of the cells. Sign-off has no figure for it, so
``make check-slvt`` counts the standard cells of the placed DEF by threshold (``scripts/check_slvt.tcl``):
a cell whose master ends in ``_ASAP7_75t_SL`` is SLVT, macros are left out, and taps count as cells.

It was run on the placement of the clean landing check and on two bad inputs: a copy of that DEF with
every LVT and RVT master renamed to its SLVT twin, and a path that does not exist.

.. code-block:: text

   pass slvt: 6619 of 125021 cells are SLVT, 5.3% against at most 35%
   FAIL slvt: 125021 of 125021 cells are SLVT, 100.0% against at most 35%
   FAIL slvt: cannot read /tmp/none.def

The placement repair swaps thresholds by slack, so the share is measured again after each layout stage
that resizes cells.
