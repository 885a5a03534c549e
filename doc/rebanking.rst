Goldeneye-PWE rebanking record
==============================

The current ASAP7 memory release withdraws the single-port macro of 256 words by 256 bits, on which the
reorder buffer of Goldeneye-PWE was planned as eight macros. Every other memory of the block keeps its
shape. This record says what replaced the withdrawn macro, what that cost, and how the change is held.

Change
------

==========================  =====================================  =====================================
Item                        Planned                                Now
==========================  =====================================  =====================================
Reorder buffer macros       8 of 256 words by 256 bits             16 of 256 words by 128 bits
                                                                   (``fakeram_256x128``)
Organization                8 banks of 1 macro                     8 banks of 2 macros (``u_sram_lo``,
                                                                   ``u_sram_hi``) read with one address
Capacity                    2,048 words of 32 bytes, 64 KB         2,048 words of 32 bytes, 64 KB
Word placement              word i of chunk c in bank (c + i) mod 8  unchanged
Read latency                4 cycles, request to data              4 cycles, request to data
Macro area                  22,340 um2                             22,470 um2
Macros in the block         34 + 8 = 42 at 64 contexts             26 + 16 = 42 at 33 to 64 contexts
==========================  =====================================  =====================================

Each macro of a bank holds one half of the 256-bit word, so the bank multiplexer stays 8 to 1 for each
bit. The cost is in wiring and placement. Twice as many macros drive the output multiplexer, and each
bank takes two columns of 16.72 um, which is why the buffer moved under the notch in four columns of
facing pairs, two macros high (168 um), with 14-um channels for the capture registers and the bank
multiplexer.

Latency
-------

The four cycles are kept by registering each macro's read data beside the macro and registering the
bank multiplexer as the output, as Goldeneye-PWE specification, section Budgets, derives. The latency
bench of the reorder buffer measures it on the RTL (4 cycles, bound 4). Its run on the gate netlist
belongs to the first full layout pass.

Checks that hold the change
---------------------------

============================================  ==========================================================
Check                                         How
============================================  ==========================================================
No reference to the withdrawn shape           ``make withdrawn`` searches the sources, scripts,
                                              constraints and sign-off files, and every synthesized
                                              netlist, and stops the build on a hit. It was seen to fail
                                              on a planted reference (runs, withdrawn-shape check).
Memory list without the withdrawn shape       the memory list is built by a set-up script from the
                                              installed kit for exactly the five shapes in use
Capacity                                      16 macros x 256 words x 16 bytes = 64 KB, in the RTL's
                                              parameters and in the memory table of the specification
Read latency                                  the reorder-buffer latency bench on the RTL
Byte-for-byte data through the buffer         testbench run ``+test=reorder`` (bank-conflict pattern of
                                              design review R1)
============================================  ==========================================================

Open
----

The latency bench on the gate netlist, the routed timing of the output multiplexer and the sign-off
run of the whole block are not done yet. The run table in runs/ gives the state of each.
