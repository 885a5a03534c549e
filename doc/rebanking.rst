Goldeneye-PWE rebanking record
==============================

The current ASAP7 memory release withdraws the single-port macro of 256 words by 256 bits, on which the
reorder buffer of Goldeneye-PWE was planned as eight macros. Every other memory of the block keeps its
shape. This record says what replaced the withdrawn macro, what that cost, and how the change is held.

Change
------

==========================  ========================================  =====================================
Item                        Planned                                   Now
==========================  ========================================  =====================================
Reorder buffer macros       8 of 256 words by 256 bits                16 of 256 words by 128 bits
                                                                      (``fakeram_256x128``)
Organization                8 banks of 1 macro                        8 banks of 2 macros (``u_sram_lo``,
                                                                      ``u_sram_hi``) read with one address
Capacity                    2,048 words of 32 bytes, 64 KB            2,048 words of 32 bytes, 64 KB
Word placement              word i of chunk c in bank (c + i) mod 8   unchanged
Read latency                4 cycles, request to data                 4 cycles, request to data
Macro area                  22,340 um2                                22,472 um2
Macros in the block         34 + 8 = 42 at 64 contexts                26 + 16 = 42 at 33 to 64 contexts
==========================  ========================================  =====================================

Each macro of a bank holds one half of the 256-bit word, so the bank multiplexer stays 8 to 1 for each
bit. The cost is in wiring and placement. Twice as many macros drive the output multiplexer, and each
bank takes two columns of 16.72 um, which is why the buffer moved under the notch in four columns of
facing pairs, two macros high (168 um), with 14-um channels for the capture registers and the bank
multiplexer. The macros of a facing pair turn their pins into the channel between them, so each
channel serves two banks.

Read path
---------

A read takes four cycles from request to data: the request is registered, the two macros of the bank
are read, their words are captured in registers in the channel beside them, and the 8:1 bank
multiplexer feeds the output register ``read_data``. On the routed block (route-19, the layout of run
signoff-11, the command of ``make read-path`` run on that run's routed DEF, SHA-256
beginning ``4ff63619``, and its extraction; SS with sign-off's extraction and the 10% derate of the
typical-only SRAM views) the worst paths are:

======================================================  ==========  =============================
Stage                                                   Slack       Worst path
======================================================  ==========  =============================
macro clock to capture register (read of 239.8 ps)      +383.1 ps   bank 0, upper macro, bit 104
capture register through the multiplexer to output      +118.6 ps   bank 5 to ``read_data[155]``
======================================================  ==========  =============================

On route-5 the two stages had +366.5 and +80.7 ps, on route-10 +359.5 and +71.6 ps, on route-11
+359.6 and +71.6 ps, on route-13 +391.5 and +91.8 ps, on route-14 +389.0 and +93.3 ps, on route-15
+377.9 and +101.1 ps, on route-16 +391.7 and +121.7 ps, and on route-18 +379.5 and +118.9 ps. In the first path above the macro is clocked
at 401.9 ps and its capture register at 385.6 ps.

The macro read rests on the kit's typical view derated by 10%, so the first figure is an estimate. The
multiplexer stage sets the read path. Synthesis built it as AND-OR trees over groups of banks that do
not follow the channels, so about 512 read bits cross each pair of bank columns on M6, the only layer
that runs across the macros (global-route record).

Latency bench
-------------

==============================================  ========================  ======
Netlist                                         Run                       Cycles
==============================================  ========================  ======
RTL of the reorder buffer                       ``make unit``             4
the reorder buffer synthesized alone            ``make unit-gates``       4
RTL of the whole block                          ``make latency-final``    4
routed netlist of the whole block (route-19)    ``make latency-final``    4
==============================================  ========================  ======

The bound is 4 cycles. ``make latency-final`` forces the request at the request registers of the routed
netlist and reads the result at ``read_data`` under their kept names, and the sign-off run repeats it
on each new layout.

Area and power
--------------

The 16 macros take 16 x 16.72 x 84.0 = 22,472 um2, against 22,340 um2 for the eight withdrawn ones. The
memory release gives each 3 mW of static IR current, 48 mW for the buffer. The block's 42 macros take 103.5 mW by these figures. With the
M9 grid of 0.544-um pairs and via stacks at a cut pitch of 0.14 um, the static drop of the whole block
is 1.55% on VDD and 1.75% on VSS (run signoff-12, route-19; 2.55% and 1.89% on route-11), under the specification's 3%; the macros'
power in that figure is the memory release's stated current, so it is an estimate.

Checks that hold the change
---------------------------

============================================  ==========================================================
Check                                         How
============================================  ==========================================================
No reference to the withdrawn shape           ``make withdrawn`` searches the sources, scripts,
                                              constraints and sign-off files, and every synthesized
                                              netlist, and stops the build on a hit. It was seen to fail
                                              on a planted reference (runs, withdrawn-shape check). It
                                              runs first in every landing check.
Memory list without the withdrawn shape       the memory list is built by a set-up script from the
                                              installed kit for exactly the five shapes in use
Capacity                                      16 macros x 256 words x 16 bytes = 64 KB, in the RTL's
                                              parameters and in the memory table of the specification
Read latency                                  the latency benches above
Byte-for-byte data through the buffer         testbench run ``+test=reorder`` (bank-conflict pattern of
                                              design review R1)
============================================  ==========================================================
