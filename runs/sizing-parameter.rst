Sizing parameter
================

``REORDER_CONTEXTS`` sets how many reorder contexts sit in flops. The specification plans 64, accepts 16
to 96, and sets it from the first synthesis to come nearest 86,000 cells. Every count below is from the
project's synthesis script at the slow corner, before scan and layout repair.

Counts
------

=========================================  ========  =========  =========================================
RTL and setting                            contexts  cells      registers
=========================================  ========  =========  =========================================
first complete RTL                         64        121,262    42,337
first complete RTL                         16        105,854    35,687
first complete RTL, inferred clock gates   64        104,458    42,337
first complete RTL, inferred clock gates   33        94,736     38,112
RTL after the buffer and resolver changes  64        104,268    42,482
same RTL, inferred clock gates             64        101,053    42,482
same RTL (run synth-10)                    33        93,805     38,304
=========================================  ========  =========  =========================================

A context costs about 320 to 340 cells, about half the plan's 600, while the rest of the block is far
above its estimate. Each register of the kit's scan flop has only a QN output, so nearly every register
brings an inverter, and the resolver's frame holding and the port skid buffers take more than planned.
Without contexts the block would hold about 82,500 cells.

Choice
------

The nearest count to 86,000 in the range would come at 16 contexts (about 88,000). Below 33 contexts,
however, one slot-pointer macro holds every context, so the block would lose a macro and no longer
carry the 42 macros of the memory list. The parameter is therefore set to 33, the least value that
keeps two slot-pointer macros: 93,805 cells at synthesis, 9% above the target and within what one
sign-off level takes on this machine (about 110,000).

Clock gates inferred by synthesis saved 3,000 cells on the later RTL, because the units already gate
their wide registers through ``pwe_clock_gate``. They were not taken, since each inferred gate would
need its test enable tied to ``scan_en`` after synthesis.

With 33 contexts, 33 pseudowires can hold out-of-order frames at once. An out-of-order frame of a
further pseudowire is forwarded at once and counted (``EV_REORDER_NO_CONTEXT``), as the specification
says for a block with every context busy.
