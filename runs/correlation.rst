Routed timing against sign-off
==============================

The flow times the routed block in three places: the routed slack check (``make check-routed-slack``),
the hold repair after routing (``flow/route_repair.tcl``) and the clock report (``make check-clocks``).
On route-4 the check read a worst hold slack of -21 ps at FF and a worst setup slack of +32 ps at SS, the
repair +5.5 ps and +10.8 ps, and sign-off (signoff-1) +4.7 ps and +10.5 ps, so the flow repaired from
other numbers than sign-off judged by.

Comparison
----------

Sign-off's timing sessions of signoff-1 were first run again in openroad from its database, SPEF and
constraints, and gave its slack to the femtosecond. From its endpoints 300 were then taken in each of
five classes at FF hold and at SS setup (the 100 worst and 200 at random): paths from input ports, paths
to output ports, paths into macro pins, paths from macro outputs and paths between registers. Each of the
flow's sessions printed the slack of these 3,000 endpoints, with one difference from sign-off taken away
at a time (correlation-1). All differences below are flow minus sign-off, in ps.

Causes
------

The check timed no wires at all. The router's extraction reaches its own timer only through a SPEF that
is written and read back, and the check, written for openroad, where the extraction is annotated at
once, did neither. This alone gave the -21 ps of hold, and single endpoints lay -111 to +309 ps off.

The router's extractor is not sign-off's. From the same rules it read 7.5% more capacitance in all (15%
on the median net) and 1.6% less resistance than the openroad extraction that sign-off runs. Via
resistance made no difference as the flow ran, since the platform's ``setRC.tcl`` gives the cut layers
the same 17.2 to 6.3 ohm that sign-off sets. An openroad extraction that leaves them at the LEF's zero,
however, reads 41% less resistance, and moved single endpoints by -15.5 to +16.1 ps.

Sign-off times an output's reference pin on the side of the data, with its late arrival for setup and
its early one for hold, and gives no reconvergence credit. The router's timer takes the pin as the
capturing clock, with the opposite arrival and the credit between the two clock paths. Outputs read
20 ps worse at FF hold and 37 ps worse at SS setup. Inputs are timed alike by both.

The router's timer also takes the inputs of a gate that one net drives as switching together, where
sign-off takes them one at a time. The arc from A2 to Y of an AO332x1 with A2 and A3 on one net took
11.4 ps in the router against 20.5 ps in sign-off at FF.

The check read the constraints before the parasitics, so that the helper chose the register nearest the
mean clock arrival, from which the port delays count, on bare pins. Read after the SPEF, the choice still
differs between the two timers, since thousands of registers lie within a fraction of a picosecond of the
mean while their early and late arrivals part by 10 to 20 ps. What remains at the ports comes from this.

===============================  =============  =============  ==============  =============
step, in this order              FF mean        FF range       SS mean         SS range
===============================  =============  =============  ==============  =============
SPEF read back                   -3.8 to +27.0  -35.4..+104.5  -98.9 to -27.4  -324.3..+10.9
openroad extraction with vias    -2.6 to +1.7   -8.8..+8.2     -6.0 to +7.0    -12.9..+22.9
parasitics ahead of constraints  0.0 to +1.7    -14.3..+8.2    -1.8 to +2.2    -15.4..+14.7
gate inputs one at a time        0.0 to +1.6    0.0..+10.3     0.0 to +0.6     0.0..+13.6
outputs as sign-off times them   +20.4          +0.2..+25.2    +37.3           +6.1..+43.6
===============================  =============  =============  ==============  =============

Each row gives the change of slack that the step made, in the order shown, as the range of the class
means and the range over all endpoints.

The other candidates had no share. The second ``SIMPLE_RVT_FF`` library in the check's list is a link to
the first. Sign-off's copies of the sequential libraries drop the conditions of the clock gate's arcs, but
no clock gate here has a constant enable, and the flow's copies of the memory views differ in name only.
Derates, uncertainty, input drivers, output loads and propagated clocks come from the same constraints in
both, and the two timers split the input driver's delay between cell and wire differently by under
0.2 ps. Sign-off also turns on recovery, removal and clock-gating checks, but its endpoints hold none. In
the repair, the two corners of one session, the reference pins that the tree stage froze into
``5_1_grt.sdc`` and the free ``scan_en`` made no difference beyond those above at these endpoints.

Fix
---

``flow/extraction.tcl`` extracts the routed design as sign-off does. It sets the cut layers to the
platform's via resistance in ohms, runs ``extract_parasitics`` with the kit's rules and writes one SPEF
for every corner. It runs in openroad. From the DEF of route-4 it took 2 minutes 53 seconds and wrote a
SPEF equal line by line to sign-off's, but for the date.

``flow/output_delays.tcl`` states each output delay that counts from a reference pin again against the
clock itself, with the pin's arrival as sign-off takes it folded into the value. In openroad it changes
no slack at any of the 3,000 endpoints. With both corners loaded it takes the slow corner's late arrival
and the fast corner's early one, so output hold at SS (88 ps at sign-off) and output setup at FF (162 ps)
read too well.

``tools/timer.tcl`` holds the router's setting for the gate inputs on one net, and the make include gives
its path as ``TIMER_TCL``.

``scripts/check_slack.tcl`` now reads, for the routed keys, the SPEF of ``flow/extraction.tcl``
(``CHECK_SPEF``) ahead of the constraints, sources ``CHECK_TIMER`` where it is given, and restates the
output delays. It fails where the SPEF is missing:

.. code-block:: text

   FAIL slack: the design could not be timed: the routed check needs the SPEF of flow/extraction.tcl in CHECK_SPEF

The make file and the repair hooks need more, which was tried in scratch sessions only. A target runs
``flow/extraction.tcl`` in openroad on the routed DEF into ``6_final_rcx.spef``, which the routed check
and the clock report read. The repair after routing sources ``TIMER_TCL``, writes its DEF, runs
``flow/extraction.tcl`` in openroad on it, reads the SPEF, reads the constraints again behind the tree,
sources ``flow/output_delays.tcl``, and extracts so again after its route. On ``5_2_route.odb`` these steps
took 213 seconds up to the repair.

Results
-------

Worst slack of each class, with the range of flow minus sign-off over its 300 endpoints. The repair's
columns hold the worse of its two corners, against the worse of SS and FF at sign-off, which puts the
worst hold from macro outputs at 95.0 ps (at SS) there.

===========  ========  ====================  ==================  =================  ===============  =================
FF hold      sign-off  check, before         repair, before      check, router      check, openroad  repair, after
===========  ========  ====================  ==================  =================  ===============  =================
from inputs  4.7       -12.0 (-43.8..+31.8)  5.5 (-11.5..+2.4)   4.7 (-0.9..0.0)    4.7 (0.0)        4.9 (+0.1..+0.7)
to outputs   44.6      13.7 (-111.0..-8.3)   24.3 (-22.7..-3.0)  45.5 (0.0..+1.0)   44.6 (0.0)       44.1 (-0.7..-0.1)
into macros  12.1      3.9 (-101.9..+41.6)   15.0 (-7.3..+9.2)   12.7 (-0.1..+0.9)  12.1 (0.0)       12.7 (-0.1..+0.9)
from macros  128.6     130.7 (-69.4..+29.7)  91.2 (-10.7..-0.6)  128.1 (-0.8..0.0)  128.6 (0.0)      94.6 (-0.8..+0.1)
registers    5.0       2.1 (-85.1..+12.9)    5.8 (-9.6..+6.7)    5.0 (-0.4..+0.2)   5.0 (0.0)        5.0 (-0.1..+0.2)
===========  ========  ====================  ==================  =================  ===============  =================

===========  ========  =====================  ===================  ==================  ===============  ==================
SS setup     sign-off  check, before          repair, before       check, router       check, openroad  repair, after
===========  ========  =====================  ===================  ==================  ===============  ==================
from inputs  10.5      32.0 (+5.5..+309.0)    10.8 (-14.2..+6.2)   8.8 (-2.0..+0.1)    10.5 (0.0)       10.8 (0.0..+0.4)
to outputs   72.6      119.2 (-26.3..+164.5)  42.1 (-54.0..-4.9)   74.1 (-0.1..+1.9)   72.6 (0.0)       72.0 (-0.8..+0.1)
into macros  61.6      138.2 (-16.6..+267.6)  49.8 (-25.8..+5.9)   61.0 (-1.1..+0.2)   61.6 (0.0)       61.0 (-1.1..+0.2)
from macros  350.5     409.3 (-5.4..+84.7)    359.9 (-0.7..+13.5)  351.2 (-0.2..+0.9)  350.5 (0.0)      351.2 (-0.2..+0.9)
registers    19.9      37.4 (-1.3..+228.6)    11.1 (-22.1..+4.1)   19.9 (-0.9..+0.7)   19.9 (0.0)       19.9 (-0.2..+0.7)
===========  ========  =====================  ===================  ==================  ===============  ==================

The routed check now prints:

.. code-block:: text

   pass slack: worst hold slack +0.005 ns after routing, fast corner, sign-off's extraction, functional mode
   pass slack: worst setup slack +0.009 ns after routing, slow corner, sign-off's extraction, functional mode

The router reads +4.67 ps of hold and +8.80 ps of setup there, and openroad +4.70 and +10.52 ps, as
sign-off does. The 1.7 ps of setup that the router lacks lie on the input ports, whose budgets count from
another register near the mean. On sign-off's extraction the clock report gives a mean register arrival
of 378.9 ps at SS and 236.5 ps at FF and a register skew of 71.7 ps at SS, which are sign-off's figures,
against 373.7, 231.4 and 69.3 ps on the router's extraction. Its port-register spread becomes 67.8 ps at
SS and 62.3 ps at FF (55.7 and 52.7 before), and the latest macro is clocked 28.0 ps late (17.7 before),
so the rows of the pending list that cite route-4 will need the new figures.

In the flow
-----------

The flow took the change at commit b9a65f3. The route stage extracts twice in openroad, once before the
hold repair and once after the incremental route, which adds about 7 minutes to it. On route-5 the
repair's last extraction read +5.21 ps of hold and +13.41 ps of setup, and the routed check printed:

.. code-block:: text

   pass slack: worst setup slack +0.012 ns after routing, slow corner, sign-off's extraction, functional mode
   FAIL slack: worst hold slack +0.005 ns meets, so the routed_hold row of signoff/pending must go

The ``routed_hold`` row went from ``signoff/pending`` with that run, and the whole sign-off run of
route-5 gives sign-off's own figures.

Not checked
-----------

The tree stage and the global route still repair with the gate inputs
timed together, since the setting is not kept in the database. The typical corner, the shift mode,
layouts other than route-4 and endpoints outside the 3,000 drawn were not compared.
