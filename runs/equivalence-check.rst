Equivalence of the placed netlist
==================================================================  ===========  ===========  ======
netlist                                                             answer       time         result
==================================================================  ===========  ===========  ======
placed netlist of place-11                                          equal        44 s         pass
one XOR2 of the reorder logic turned into an XNOR2                  no answer    19 min       fail
inverter before the ``tm_ac_out_tdata[5]`` buffer made a buffer     not equal    4 min 44 s   fail
placed netlist of place-12, by ``make equivalence``                 equal        about 1 min  pass
==================================================================  ===========  ===========  ======

The changed XOR2 feeds registers whose difference reaches no port within the depth that the check
searched, and the check ended without an answer. That counts as a failure, since only a proof passes.
The second copy was found not equal at the changed output port, with the skid register behind it named
among the suspects. The check's budget is 20 minutes, so a netlist that cannot be settled fails within
the time of a landing.

Not checked: the shift mode (``scan_en`` at 1), and glitches on clocks and resets, which the check does
not look for with two clocks.
