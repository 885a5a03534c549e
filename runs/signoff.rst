Whole sign-off runs
===================

First run (signoff-1)
---------------------

Run signoff-1 is the first whole ``signoff run`` on the routed block, in both modes, at SS, TT and FF
with extracted parasitics. It judged layout route-4, which ``make final`` built at commit a4f1a25 from
the frozen RTL (commit 4c23f3c, tag ``rtl-freeze``), from a copy of the flow's results
(``-D results=build/r4``), on 6 cores, and took 2 hours 25 minutes; the DRC windows took most of the
last hour. It ran with ``--record``, so ``runs/signoff.csv`` is sign-off's own output for this run. A run
on the layout before it (route-1, stopped after 75 minutes) had found the faults that route-2 and
route-3 mended: 21 registers that the scan stitching had rewired (``equiv`` and ``rtl``, see the
routing record), the shift-mode hold of ``presetn`` at its first synchronizer stage, and 120 crossings
with no entry.

.. code-block:: text

   SIGNOFF FAIL goldeneye_pwe (not signed off): 23 passed; failed: gatesim, ir, drc, clocks, constrained;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed
~~~~~~

====================  ==============================================================================
Check                 Figures and notes (signoff-1)
====================  ==============================================================================
design, bench         11 runs, 248.4 Gb/s each way in ``+test=workload``
coverage              99.9% of lines, 99.5% of branches
mutants               28 of 30 and 19 of 20 caught; survivors as in the testbench README
size                  93,638 cells at synthesis, 38,355 registers
equiv, rtl            the final netlist equals the synthesized one and the RTL, with ``scan_en`` and
                      ``test_mode`` at 0
structure, crossings  120 crossings, each under one of the five entries of the configuration
                      (``func``; sign-off searches ``shift`` for none, since it only shifts)
placement, macros     42 macros legal, every supply pin on the grid
grid, routing         one grid for each supply; 0 router violations, 1,580,816 um of wire, 1,447,325 vias
lvs                   the GDS's metal and vias traced to every pin; the memories are black boxes
parasitics, corners   one set of RC rules serves SS and FF
slack                 36 of 36: setup +10.5 ps at SS in ``func`` (+5.06 ns in ``shift``), hold +15.5,
                      +9.3 and +4.7 ps at SS, TT and FF in both modes
electrical            slew and capacitance at every corner; no fanout limit is given
power                 309.8 mW at TT over the workload, 267.6 mW of it the memories' stated figures
sdc, exceptions       16 exceptions, each with its reason
goals                 the throughput goal
====================  ==============================================================================

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1445 s
   PASS  mutants      2 of 2 items passed, 7667 s
   figures: ... power_mw=309.82 period_ns=0.71111 setup_slack_ns=0.010522 hold_slack_ns=0.004697

Failed, by class
~~~~~~~~~~~~~~~~

Each failure stands in ``signoff/pending`` with its figure, or has been mended as said.

Gate-level simulation (mended). All 22 runs, on the synthesized and the final netlist, crashed in the
testbench from three of the four starts. Sign-off fills every variable with random bits, and an input
``tvalid`` of the testbench came up high together with the netlist's ``tready`` before reset had
acted, so a source took a beat out of an empty queue:

.. code-block:: text

   fail synth/test=workload: fails from seed1, seed3, ones: %Error: tb/pwe_tb_stream.sv:75: Null pointer dereferenced

The testbench now starts its own state defined and fails cleanly on a beat it never offered (commit
bf4b08a). Run signoff-gs (``--only gatesim`` on the same layout) passes all 22 runs from all four
starts.

Constraints (mended). The shift-mode constraints cut hold from the resets but timed their setup
against a clock, which sign-off's constraint check refuses for an asynchronous input:

.. code-block:: text

   fail port_hold: 2 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): presetn, rst_n

One shift cycle now bounds them (commit 06bdbdd), and the early run of the landing check passes
``constrained`` with it.

Static IR drop (open). VDD drops 2.92%, but VSS drops 4.16% against 3%:

.. code-block:: text

   fail drop/VSS: 4.1604 % (at most 3), 29.1 mV at u_decap.captured[0][6]$_DFFE_PP_ (239.301, 180.9)

The worst 20-um squares lie in the decap beside the receive contexts (x 220 to 260 um, y 180 to
240 um), where the rails carry the current of the densest logic to M9 pairs 40 um apart. Straps
20 um apart were tried on the same netlist and stopped at the pin script, because the pseudowire
output's 333 pins then no longer fit between the straps on their 43-um stretch of the south edge.

DRC (open). One rule fails beyond those that stock blocks break:

.. code-block:: text

   fail rule/M7.W.2: 6426 of 'Max. horizontal width of M7 : 640nm' at (155.26, 87.48) in goldeneye_pwe, ... stock blocks have none
   note: the deck ran on 324 of the die's 1617 windows; --seed draws others
   note: 428055 markers lie in 23 rules that stock blocks break too, and are not judged

The markers lie under the M9 straps, one every 0.54 um: each via stack from a rail up to M9 lands on
an M7 pad as wide as the 1.6-um strap. M7 straps of 0.544 um under each M9 strap, joined to the rails
and to M9, would keep the pads narrow.

Clock skew at port registers (open). Two of 2,823 port registers are 47 ps after the mean arrival,
against 5% of the period (35.6 ps):

.. code-block:: text

   fail port_skew/func/SS/clk: 0.047403 ns (at most 0.035556), u_mac_table.macro_row[3][0]$_DFF_P_/CLK at 0.4263, mean 0.3789; 2 of 2823 port registers over

They are MAC table flops that end two scan chains and so drive ``scan_out``. The stitching after the
tree picks each chain's last flop by its distance from the port alone; it should also take one whose
clock arrives near the mean.

Not applicable
~~~~~~~~~~~~~~

``antenna`` (the kit has no antenna rules), ``levels`` (no hardened block: the design is one flat
level, so flat timing across a hierarchy has nothing to join), ``frozen``, ``rebuilt`` and ``faults``
(none listed), and ``record``, which wrote the figures rather than comparing them.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 4c23f3c (tag ``rtl-freeze``), the RTL of route-4 and signoff-1. Its last
change padded the oldest-context sweep's tables, so that the netlist proof needs no don't-care for
unknown reads. None of the failures above calls for an RTL change. The outline that 63% over the L
gives from this RTL is a box of 480.33 by 320.22 um with a notch of 192.13 by 144.18 um at x 288.198
um, y 176.04 um, 126,110 um2 over the L, from 16,800 um2 of cells and 62,607 um2 of macros.

Second run (signoff-2)
----------------------

Run signoff-2 is ``make signoff`` from a clean checkout of commit 5156943, on 8 threads for the flow and
6 cores for the sign-off command, with ``--record``. It built layout route-5 from the frozen RTL (the
clean build gave route-5's figures exactly), wrote and checked the views, ran the sign-off command in
both modes and the project's own checks beside it, and took 2 hours 52 minutes, about 30 of them for
the flow and the views, beside the landing check of the same commit. ``runs/signoff.csv`` holds its
figures.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 8850 s
           fail rule/M5.W.3: 21738 of 'M5 horizontal width may not be an even integer multiple of its minimum
             width' at (156.86, 95.01) in goldeneye_pwe, ... stock blocks have none
           note: the deck ran on 324 of the die's 1617 windows; --seed draws others
           note: 291216 markers lie in 21 rules that stock blocks break too, and are not judged
   figures: ... power_mw=310.79 period_ns=0.71111 setup_slack_ns=0.011666 hold_slack_ns=0.005207
   SIGNOFF FAIL goldeneye_pwe (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   11 passed, 1 failed

================================  =========================  =========================
Check                             signoff-1 (route-4)        signoff-2 (route-5)
================================  =========================  =========================
setup, SS, ``func``               +10.5 ps                   +11.7 ps
hold, SS / TT / FF                +15.5 / +9.3 / +4.7 ps     +16.3 / +10.1 / +5.2 ps
setup, SS, ``shift``              +5.06 ns                   +4.80 ns
port skew (at most 35.6 ps)       47.4 ps, failed            14.4 ps, passed
static IR drop, VDD / VSS         2.92% / 4.16%, failed      1.95% / 2.06%
DRC beyond stock blocks           M7.W.2, 6,426 markers      M5.W.3, 21,738 markers
gate-level simulation             22 runs, failed            24 runs, passed
mutants                           28 of 30, 19 of 20         28 of 30, 19 of 20
power at TT over the workload     309.8 mW                   310.8 mW
cells after routing               115,928                    115,103
================================  =========================  =========================

The project's own checks in the same run all passed on route-5: the views check (every model within
2.96 ps of the routed block), routed timing on sign-off's extraction (setup +12 ps, hold +5 ps), the
clock report (port registers 23.6 and 16.7 ps at SS and FF; the macro advance, 8.1 to 83.9 ps, is a
listed miss), SLVT share (4.0%), floorplan and chains, scan shift through all 16 chains, the
four-state reset run, the latency benches on the unit netlists and on the routed netlist (4 and 5
cycles), and the netlist proof.

The static drop, M7.W.2 and the port skew closed as the run records of the grid and the tree
expected. No M7 shape in the 324 windows is wider than the rule allows, and the worst drop, 14.4 mV on
VSS, lies at a leaf clock buffer, not at a row end.

The one failure is new and comes from the same change. Each M9 member is 0.544 um wide, so the V4 and
V5 arrays of a via stack take five cuts at the 0.114-um pitch, and the M5 pad between them is
0.024 + 4 x 0.114 = 0.48 um wide. The deck's M5.W.3 flags an M5 shape whose width is an even multiple of
the 24-nm minimum, up to 0.48 um. The markers read in the window files are M5 shapes 0.48 um wide and
54 nm tall, one on each rail that a member crosses. On the 1.6-um straps of signoff-1 the same
arithmetic gives pads of 1.39 um, beyond the widths that the rule lists. Two floorplans were built to try the fix. With members of 0.608 um the V2 arrays took six cuts,
but the V4 and V5 arrays still took five, since the M4 pad needs 11 nm of enclosure on each side, and
the M5 pad stayed 0.48 um. With members of 0.624 um 31,237 arrays took six cuts (a 0.594-um M5 pad),
but 47, where a member overlaps the end of a macro's M4 pin, still took five. An array of *n* cuts at a
pitch *p* is 0.024 + (*n* - 1) *p* um wide, and at 0.114 um only *n* = 5 is an even multiple of 24 nm.
A pitch of 0.116 um, named in an earlier version of this record, does not serve: five cuts give an M5
pad of 0.488 um, beyond the widest M5 shape that rule M5.W.2 allows (0.48 um), and the 0.594-um pad of
the 0.624-um members breaks the same rule. The fix taken is a cut pitch of 0.14 um from the rails and
the macro pins up to M8 (``flow/pdn.tcl``), so that a 0.544-um member holds four cuts. The floorplan's
via definitions, read after the change, give M5 pads of 0.444 and 0.304 um (four and three cuts) and
M7 pads of 0.452 and 0.312 um: each within its layer's widest (0.48 and 0.64 um), and none an even
multiple of the layer's narrowest (24 and 32 nm). The M8-to-M9 cuts over the macros keep the 0.114-um
pitch.

Not run: ``--only drc`` with two other seeds, which the other windows of the die need before the DRC
classes can be called closed; the ``shift`` mode's clock report; a run with ``--release``.

Third run (signoff-3, not finished)
-----------------------------------

Run signoff-3 is ``make signoff`` from a clean checkout of commit 6f87478, on layout route-6: the via
stacks at a cut pitch of 0.14 um, with the port-register moves of the tree stage in one pass. The clean
build gave the same DEF as the working build (SHA-256 beginning ``77ba8731`` for both). The machine
stopped 79 minutes after the run began, about 50 of them in the sign-off command, and the run has no
verdict. The checks that had
ended by then had passed: lock, size, placement, structure, design, bench, coverage, grid, crossings,
equiv, lvs, electrical, parasitics, corners, slack (36 of 36) and rtl. DRC, the static IR drop, the
clock checks, power, gate-level simulation and the mutants had not ended, so the run says nothing of
M5.W.3 or of the drop after the change of cut pitch.

The project's own checks beside it had ended: routed timing on sign-off's extraction passed (setup
+0.008 ns, hold +0.005 ns), as did the views check (worst 2.95 ps), the SLVT share (4.3% of 131,969
cells), the floorplan check, the latency benches on the routed netlist (4 and 5 cycles), the four-state
reset run, the scan shift and the unit netlists. The clock report failed: the port registers of ``clk``
spread 48.2 ps at SS (364.0 to 412.2 ps, bar 35.6 ps) and 32.9 ps at FF; the clock record gives the
cause and the fix.

Fourth run (signoff-4)
----------------------

Run signoff-4 is ``make signoff`` from a clean checkout of commit 869f2d6, on 8 threads for the flow and
6 cores for the sign-off command, with ``--record``. It built layout route-10 from the frozen RTL: the
via stacks at a cut pitch of 0.14 um, and the macro taps and port registers moved on the routed
arrivals (clock record). The clean build gave the DEF of the working build and of the landing check of
the same commit (SHA-256 beginning ``3875eec6``). It wrote and checked the views, ran the sign-off
command in both modes and the project's own checks beside it, and took 3 hours 0 minutes (14:36 to 17:36), beside the landing check
of the same commit for its first 42 minutes and the DRC runs with two other seeds for most of its last two hours.
``runs/signoff.csv`` holds its figures.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2234 s
   PASS  ir           2 of 2 items passed, 3434 s
   PASS  gatesim      24 of 24 items passed, 4663 s
   PASS  clocks       16 of 16 items passed, 8626 s
   PASS  drc          3 of 3 items passed, 8831 s
           note: the deck ran on 324 of the die's 1617 windows; --seed draws others
           note: 249870 markers lie in 20 rules that stock blocks break too, and are not judged
   figures: ... power_mw=310.32 period_ns=0.71111 setup_slack_ns=0.016447 hold_slack_ns=0.005063
   SIGNOFF PASS goldeneye_pwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   12 passed, 0 failed

================================  =========================  =========================  =========================
Check                             signoff-1 (route-4)        signoff-2 (route-5)        signoff-4 (route-10)
================================  =========================  =========================  =========================
setup, SS, ``func``               +10.5 ps                   +11.7 ps                   +16.4 ps
hold, SS / TT / FF                +15.5 / +9.3 / +4.7 ps     +16.3 / +10.1 / +5.2 ps    passed / passed / +5.1 ps
port skew (at most 35.6 ps)       47.4 ps, failed            14.4 ps, passed            passed (clocks, 16 of 16)
static IR drop, VDD / VSS         2.92% / 4.16%, failed      1.95% / 2.06%              2.55% / 1.89%
DRC beyond stock blocks           M7.W.2, 6,426 markers      M5.W.3, 21,738 markers     none (249,870 markers in 20 stock rules)
gate-level simulation             22 runs, failed            24 runs, passed            24 runs, passed
mutants                           28 of 30, 19 of 20         28 of 30, 19 of 20         28 of 30, 19 of 20
power at TT over the workload     309.8 mW                   310.8 mW                   310.3 mW
================================  =========================  =========================  =========================

The project's own checks in the same run all passed on route-10: the views check (every model within
2.93 ps of the routed block at SS, TT and FF), routed timing on sign-off's extraction (setup +15 ps,
hold +5 ps), the clock report (macros 24.1 to 72.8 ps ahead; the port registers' 37.4 ps at SS was then
a listed miss, closed since on route-11), the SLVT share (4.6%), floorplan and chains, scan shift
through all 16 chains, the four-state reset run, the latency benches on the unit netlists and on the
routed netlist (4 and 5 cycles), and the netlist proof.

Static IR drop. VDD reads 2.55% (17.8 mV) and VSS 1.89% (13.2 mV), against 1.95% and 2.06% on route-5.
Each via stack from a rail to M9 has four cuts in a row where it had five, so its cut resistance is a
quarter higher; VDD is still under the 2.7% that the grid aims at, and the 3% of the specification.

DRC. No class beyond those that stock blocks break: M5.W.3, which failed signoff-2 with 21,738 markers, has none in the 324 windows, and M7.W.2 stays closed. Run drc-seed-2 (``signoff run --only drc --seed 2 -j 8``, 52 minutes) judged another
324 windows of route-11, whose grid and cells are route-10's, and passed: no class beyond those that
stock blocks break (250,006 markers in 20 such rules). Run drc-seed-3 (seed 3, 54 minutes) judged a third draw of 324 windows of route-11 and passed as well (250,699 markers in 21 stock rules). Together the three draws cover at most 972 of the 1,617 windows; the rest were not judged.

This is the first whole sign-off run that ends SIGNOFF PASS. Sign-off's hold figure is the worst over
both modes and all corners (+5.1 ps, at FF); the per-corner holds at SS and TT passed and are not
restated here. The memory macros' timing and power rest on their typical-only views and stated
figures, as the notes say, so the slack at macro pins, the power and the drop are estimates.

Not run in signoff-4: the whole sign-off run on route-11 (done in signoff-5 below); a run with
``--release``; the ``shift`` mode's clock report.

Fifth run (signoff-5)
---------------------

Run signoff-5 is ``make signoff`` from a clean checkout of commit 36842f1, the checkout's head at the
time, on 8 threads for the flow and 6 cores for the sign-off command, with ``--record``. Beside it ran, for about 35 minutes on 8 threads,
a rerun of the route stage in the working build and the read-path report on it. It built layout route-11
from the frozen RTL: route-10 with a second phase of the routed port-register moves (clock record). The
clean build's DEF has the SHA-256 of the working build's route-11 (beginning ``19ef9852``). It wrote and
checked the views, ran the sign-off command in both modes and the project's own checks beside it, and
took 2 hours 52 minutes (18:25 to 21:18). ``runs/signoff.csv`` holds its figures.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1636 s
   PASS  ir           2 of 2 items passed, 3740 s
   PASS  gatesim      24 of 24 items passed, 4448 s
   PASS  mutants      2 of 2 items passed, 7132 s
   PASS  clocks       16 of 16 items passed, 7338 s
   PASS  drc          3 of 3 items passed, 8025 s
           note: the deck ran on 324 of the die's 1617 windows; --seed draws others
           note: 250640 markers lie in 20 rules that stock blocks break too, and are not judged
   figures: ... power_mw=310.36 period_ns=0.71111 setup_slack_ns=0.012681 hold_slack_ns=0.005063
   SIGNOFF PASS goldeneye_pwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   12 passed, 0 failed

================================  =========================  =========================
Check                             signoff-4 (route-10)       signoff-5 (route-11)
================================  =========================  =========================
setup, SS, ``func``               +16.4 ps                   +12.7 ps
hold, SS / TT / FF                passed / passed / +5.1 ps  +12.7 / +10.6 / +5.1 ps
port skew, most from the mean     passed                     22.0 ps at SS, 14.5 at TT,
(at most 35.6 ps)                                            13.7 at FF
clock slew at TT (at most 60 ps)  passed                     55.7 ps
static IR drop, VDD / VSS         2.55% / 1.89%              2.55% (17.9 mV) / 1.89% (13.2 mV)
DRC beyond stock blocks           none (249,870 markers)     none (250,640 markers in 20 stock
                                                             rules)
gate-level simulation             24 runs, passed            24 runs, passed
mutants                           28 of 30, 19 of 20         28 of 30, 19 of 20 (survivors 18,
                                                             25, 107)
power at TT over the workload     310.3 mW                   310.4 mW
cell area                         21,505 um2                 21,516 um2
================================  =========================  =========================

The project's own steps of the same run all passed on route-11: the views check (every model within
2.93 ps of the routed block at SS, TT and FF, 46 port groups), routed timing on sign-off's extraction
(hold +5 ps at FF), the clock report (port registers 33.7 ps at SS and 23.8 ps at FF; macros 24.3 to
72.9 ps ahead, median 47.6), the SLVT share (4.6% of 132,951 cells), floorplan and chains, scan shift
through all 16 chains, the four-state reset run, the latency benches on the unit netlists and on the
routed netlist (4 and 5 cycles), and the netlist proof.

What the second port phase cost. Setup at SS fell by 3.7 ps, from +16.4 to +12.7 ps; the worst path is
now an input port, ``tm_in_tdata[29]`` into ``u_tm_in_skid.out_data[88]``, and route-11 differs from
route-10 only in the second phase of port-register moves and the hold repair after it. Hold at FF is
unchanged at +5.1 ps, and the port skew that the phase was made for fell from 37.4 to 33.7 ps in the
project's clock report.

The memory macros' timing and power rest on their typical-only views and stated figures, so the slack at
macro pins, the power and the drop are estimates, as in the earlier runs.

Not run in signoff-5: the ``shift`` mode's clock report; DRC on the windows that none of the three draws on
route-11 judged (at least 645 of the 1,617).

Sixth run (signoff-6)
---------------------

Run signoff-6 is ``make signoff`` from a clean checkout of commit c523652, the checkout's head at the
time, on 8 threads for the flow and 6 cores for the sign-off command, with ``--record``. Nothing else ran
beside it but the read-path report on its routed DEF and extraction, once the routed timing step had
made them. It built layout route-13 from the frozen RTL: route-11's flow with the south macros over a
band of wires, cells at 40% over the encap templates and the clock tree built balanced (global-route and
clock records); its DEF has the SHA-256 beginning ``1d9de289``. It wrote and checked the views, ran the
sign-off command in both modes and the project's own checks beside it, and took 2 hours 48 minutes (04:13 to 07:01).
``runs/signoff.csv`` holds its figures.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1631 s
   PASS  ir           2 of 2 items passed, 4282 s
   PASS  gatesim      24 of 24 items passed, 5307 s
   PASS  clocks       16 of 16 items passed, 7483 s
   PASS  mutants      2 of 2 items passed, 7490 s
   PASS  drc          3 of 3 items passed, 8108 s
           note: the deck ran on 324 of the die's 1617 windows; --seed draws others
           note: 243986 markers lie in 20 rules that stock blocks break too, and are not judged
   figures: ... power_mw=311.45 period_ns=0.71111 setup_slack_ns=0.005456 hold_slack_ns=0.006492
   SIGNOFF PASS goldeneye_pwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   12 passed, 0 failed

================================  ===============================  ===============================
Check                             signoff-5 (route-11)             signoff-6 (route-13)
================================  ===============================  ===============================
setup, SS, ``func``               +12.7 ps                         +5.5 ps
hold, SS / TT / FF                +12.7 / +10.6 / +5.1 ps          +21.1 / +11.7 / +6.5 ps
port skew, most from the mean     22.0 ps at SS, 14.5 at TT,       passed (16 of 16 clock items)
(at most 35.6 ps)                 13.7 at FF
clock slew at TT (at most 60 ps)  55.7 ps                          passed
static IR drop, VDD / VSS         2.55% (17.9 mV) / 1.89%          1.55% (10.9 mV) / 1.86%
                                  (13.2 mV)                        (13.0 mV)
DRC beyond stock blocks           none (250,640 markers in 20      none (243,986 markers in 20
                                  stock rules)                     stock rules)
gate-level simulation             24 runs, passed                  24 runs, passed
mutants                           28 of 30, 19 of 20 (survivors    28 of 30, 19 of 20 (survivors
                                  18, 25, 107)                     18, 25, 107)
power at TT over the workload     310.4 mW                         311.5 mW
cell area                         21,516 um2                       21,577 um2
================================  ===============================  ===============================

The project's own steps of the same run all passed on route-13: the views check (every model within
2.83, 2.85 and 2.90 ps of the routed block at SS, TT and FF, 46 port groups), routed timing on sign-off's
extraction (setup +5 ps at SS, hold +6 ps at FF), the clock report (port registers 26.2 ps at SS and
20.5 ps at FF; macros 25.9 to 67.5 ps ahead, median 42.3), the SLVT share (5.5% of 133,145 routed
cells), floorplan and chains (utilization 65.2% over the L), scan shift through all 16 chains, the
four-state reset run, the latency benches on the unit netlists and on the routed netlist (4 and 5
cycles), and the netlist proof.

What the band and the balanced tree cost and gained. Setup at SS fell by 7.2 ps, from +12.7 to +5.5 ps;
the worst path is again an input port into its skid buffer, ``tm_in_tdata[92]`` into
``u_tm_in_skid.out_data[151]``. Hold at FF rose from +5.1 to +6.5 ps. The port registers of ``clk``
spread 26.2 ps at SS in the project's clock report (33.7 on route-11) and the registers as a whole 38.7
ps (69.9), and global route starts detailed routing with 3 gcell edges over its kept capacity (45).

The memory macros' timing and power rest on their typical-only views and stated figures, so the slack at
macro pins, the power and the drop are estimates, as in the earlier runs.

Not run in signoff-6: the ``shift`` mode's clock report; DRC on the windows outside this run's one draw
(1,293 of the 1,617 on route-13); a release run on route-13.

Seventh run (signoff-7, stopped on a failure)
---------------------------------------------

Run signoff-7 is ``make signoff`` from a clean checkout of commit efc64e7, on 8 threads for the flow and
6 cores for the sign-off command, with ``--record``. It built layout route-14: route-13's flow with the
cells moved out of the gcells that global route left congested (global-route record); its DEF has the
SHA-256 beginning ``f15e747f``, the same as route-14t's. The flow, the views and the project's own steps
took 23 minutes and all passed (routed setup +10 ps at SS and hold +6 ps at FF on sign-off's extraction;
port registers 27.1 ps at SS and 21.1 ps at FF; macros 26.3 to 66.8 ps ahead; views within 2.90 ps).
The sign-off command failed its electrical check after 896 s:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 896 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: tm_ac_out_tready
   PASS  slack        36 of 36 items passed, 900 s
   PASS  ir           2 of 2 items passed, 1780 s
   PASS  gatesim      24 of 24 items passed, 2103 s
   PASS  macros       23 of 23 items passed, 2103 s

The input ``tm_ac_out_tready`` drove a hold buffer and an OR gate (``remap21363``, OR2x6). The databases
of the run's stages show where: after the tree the port drives one buffer; after global route it drives
the OR gate as well, put there by the timing repair of that stage to save the buffer's delay. The same
stage without the step that clears congested gcells gave the same netlist, so route-13's repair did the
same, and route-13's later steps had by chance taken the gate off the port again. The fix keeps the
nets of the signal ports as they are from global route on (commit e894c79, ``flow/global_route.tcl``).

The run was stopped by hand at 2,103 s of the sign-off command, once the layout had to change, so that
the next run could start. By then 19 checks had passed, among them slack (36 of 36), IR (VDD 1.55%,
VSS 1.86%), gate-level simulation, equivalence, LVS and routing; the clock, mutant and DRC checks and
the others that had not reported were not run to the end, and the lock check was not applicable, since
the checkout had no copy of the locked limits beside it. Its figures were not taken into
``runs/signoff.csv``, which holds signoff-6's until the next whole run.

Eighth run (signoff-8)
----------------------

Run signoff-8 is ``make signoff`` from a clean checkout of commit e894c79, on 8 threads for the flow and
6 cores for the sign-off command, with ``--record``; the landing check ran in another clean checkout
beside its flow for 22 minutes. It built layout route-15 from the frozen RTL: route-14's flow with the
nets of the signal ports kept as they are from global route on, and the step that clears congested
gcells keeping its blockages (global-route record); its DEF has the SHA-256 beginning ``02285b7e``.
Global route started detailed routing with no congested gcell, and the router left no violation. The
run took 1 hour 22 minutes (14:14 to 15:36), of which the flow and the views took about 18 minutes
before the sign-off command started. ``runs/signoff.csv`` holds its figures.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 781 s
   PASS  slack        36 of 36 items passed, 790 s
   PASS  ir           2 of 2 items passed, 1415 s
   PASS  gatesim      24 of 24 items passed, 2096 s
   PASS  mutants      2 of 2 items passed, 3484 s
   PASS  clocks       16 of 16 items passed, 3593 s
   PASS  drc          3 of 3 items passed, 3814 s
           note: the deck ran on 324 of the die's 1617 windows; --seed draws others
           note: 246779 markers lie in 20 rules that stock blocks break too, and are not judged
   figures: ... power_mw=311.45 period_ns=0.71111 setup_slack_ns=0.018013 hold_slack_ns=0.006456
   SIGNOFF PASS goldeneye_pwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   12 passed, 0 failed

================================  ===============================  ===============================
Check                             signoff-6 (route-13)             signoff-8 (route-15)
================================  ===============================  ===============================
setup, SS, ``func``               +5.5 ps                          +18.0 ps
hold, SS / TT / FF                +21.1 / +11.7 / +6.5 ps          +21.0 / +11.9 / +6.5 ps
port skew, most from the mean     passed (16 of 16 clock items)    17.5 ps at SS, 15.1 at TT, 13.6
(at most 35.6 ps)                                                  at FF (16 of 16 clock items)
clock slew at TT (at most 60 ps)  passed                           34.4 ps
static IR drop, VDD / VSS         1.55% (10.9 mV) / 1.86%          1.55% (10.9 mV) / 1.79%
                                  (13.0 mV)                        (12.5 mV)
DRC beyond stock blocks           none (243,986 markers in 20      none (246,779 markers in 20
                                  stock rules)                     stock rules)
router violations, opens, shorts  0                                0 (119,769 signal nets)
gate-level simulation             24 runs, passed                  24 runs, passed
mutants                           28 of 30, 19 of 20 (survivors    28 of 30, 19 of 20 (survivors
                                  18, 25, 107)                     18, 25, 107)
power at TT over the workload     311.5 mW                         311.4 mW
cell area                         21,577 um2                       21,614 um2
================================  ===============================  ===============================

The worst setup path at SS is an input into its skid buffer, ``tm_in_tkeep[24]`` into
``u_tm_in_skid.skid_data[51]``, as on route-13; the worst hold at FF is ``apb_pwdata[24]`` into
``u_apb.req_wdata[24]``. The project's own steps of the same run all passed on route-15: the views
check (every model within 2.78, 2.79 and 2.85 ps of the routed block at SS, TT and FF, 46 port groups),
routed timing on sign-off's extraction (setup +20 ps at SS, hold +7 ps at FF), the clock report (port
registers 24.9 ps at SS and 20.6 ps at FF; macros 27.5 to 67.5 ps ahead, median 43.6), the SLVT share,
floorplan and chains (utilization 65.2% over the L), scan shift through all 16 chains, the four-state
reset run, the latency benches on the unit netlists and on the routed netlist (4 and 5 cycles), and the
netlist proof.

What the change cost and gained against signoff-6: setup at SS rose by 12.5 ps and hold is unchanged;
VSS's drop fell by 0.07 points; 324 more hold buffers in the flow's logs (6,529 against 6,205) and 37 um2
more cell area; and global route now starts detailed routing with no congested gcell (route-13: 3
edges). The memory macros' timing and power rest on their typical-only views and stated figures, so the
slack at macro pins, the power and the drop are estimates, as in the earlier runs.

Not run in signoff-8: the ``shift`` mode's clock report; DRC on the windows outside this run's one draw
(1,293 of the 1,617 on route-15).

Release run (release-1) and release 1.0
----------------------------------------

Run release-1 is ``signoff run signoff/goldeneye_pwe.toml --release -j 12`` on commit 85ad09f, which
adds signoff-5's record and documents to 36842f1 and changes no input of the flow. It ran in signoff-5's
clean checkout, brought forward to 85ad09f, where ``make final views`` first found every stage's inputs
unchanged; it judged that checkout's route-11. A release applies the release bars, with nothing open
allowed, and compares the run's figures with ``runs/signoff.csv`` (signoff-5's record). It took 1 hour
38 minutes (21:20 to 22:58) with nothing else running, and ended SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1277 s
   PASS  gatesim      24 of 24 items passed, 1662 s
   PASS  mutants      2 of 2 items passed, 2210 s
   PASS  ir           2 of 2 items passed, 2795 s
   PASS  drc          3 of 3 items passed, 3477 s
   PASS  clocks       16 of 16 items passed, 5879 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=310.36 period_ns=0.71111 setup_slack_ns=0.012681 hold_slack_ns=0.005063
   SIGNOFF PASS goldeneye_pwe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal signoff-5's. Commit 85ad09f carries the tag ``v1.0``: release 1.0 is layout route-11
from the frozen RTL, signed off by signoff-5 (``make signoff`` from a clean checkout, with the project's
own steps) and release-1. The project's own steps were not run again in release-1; they ran in
signoff-5 on the same flow inputs.

Release run (release-2) and release 1.1
---------------------------------------

Run release-2 is ``signoff run signoff/goldeneye_pwe.toml --release -j 12`` on commit 68ffbcf, which
adds signoff-8's record and documents to e894c79 and changes no input of the flow. It ran in signoff-8's
clean checkout, brought forward to 68ffbcf, where ``make final views`` first found every stage's inputs
unchanged; it judged that checkout's route-15. It took 57 minutes (16:08 to 17:05) with nothing else
running, and ended SIGNOFF PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 603 s
   PASS  slack        36 of 36 items passed, 610 s
   PASS  drc          3 of 3 items passed, 1860 s
   PASS  clocks       16 of 16 items passed, 3420 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=311.45 period_ns=0.71111 setup_slack_ns=0.018013 hold_slack_ns=0.006456
   SIGNOFF PASS goldeneye_pwe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal signoff-8's. Commit 68ffbcf is release 1.1: layout route-15 from the frozen RTL,
signed off by signoff-8 (``make signoff`` from a clean checkout, with the project's own steps) and
release-2. The project's own steps were not run again in release-2; they ran in signoff-8 on the same
flow inputs.

Ninth run (signoff-9)
---------------------

Run signoff-9 is ``make signoff`` with ``--record`` on 8 threads for the flow and 6 cores for the
sign-off command. It judged layout route-16, built by ``make final views`` in a clean clone of commit
822955a: the repaired reorder RTL of commit e65c617 and the constraints that derate the SRAMs' setup
and hold checks by 10%, on route-15's flow. The clone was then brought forward to commit 7f42463, which
adds the testbench's new tests and documents, and ``make signoff`` found every stage's inputs unchanged.
Route-16's DEF has the SHA-256 beginning ``965631d9``. Global route started detailed routing with no
congested gcell, and the router left no violation. The first start asked for ``--record`` and
``--release`` together, which the command refuses (``SIGNOFF ERROR``: a release compares figures with the
record, so the record is written in a run of its own). The run took 57 minutes (05:12 to 06:09).
``runs/signoff.csv`` holds its figures.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 615 s
   PASS  slack        36 of 36 items passed, 618 s
   PASS  ir           2 of 2 items passed, 1503 s
   PASS  gatesim      24 of 24 items passed, 1820 s
   PASS  clocks       16 of 16 items passed, 3052 s
   PASS  mutants      2 of 2 items passed, 3166 s
   PASS  drc          3 of 3 items passed, 3399 s
           note: the deck ran on 324 of the die's 1617 windows; --seed draws others
           note: 251431 markers lie in 20 rules that stock blocks break too, and are not judged
   figures: ... synth_cells=93779 power_mw=312.14 period_ns=0.71111 setup_slack_ns=0.005928 hold_slack_ns=0.007089
   SIGNOFF PASS goldeneye_pwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   12 passed, 0 failed

================================  ===============================  ===============================
Check                             signoff-8 (route-15)             signoff-9 (route-16)
================================  ===============================  ===============================
setup, SS, ``func``               +18.0 ps                         +5.9 ps
hold, SS / TT / FF                +21.0 / +11.9 / +6.5 ps          +19.9 / +12.5 / +7.1 ps
port skew, most from the mean     17.5 ps at SS, 15.1 at TT, 13.6  18.4 ps at SS, 16.3 at TT, 15.9
(at most 35.6 ps)                 at FF (16 of 16 clock items)     at FF (16 of 16 clock items)
clock slew at TT (at most 60 ps)  34.4 ps                          46.8 ps
static IR drop, VDD / VSS         1.55% (10.9 mV) / 1.79%          2.04% (14.3 mV) / 1.75%
                                  (12.5 mV)                        (12.2 mV)
DRC beyond stock blocks           none (246,779 markers in 20      none (251,431 markers in 20
                                  stock rules)                     stock rules)
router violations, opens, shorts  0 (119,769 signal nets)          0 (123,815 signal nets)
gate-level simulation             24 runs, passed                  24 runs, passed
mutants                           28 of 30, 19 of 20 (survivors    28 of 30, 19 of 20 (survivors
                                  18, 25, 107)                     18, 25, 107)
power at TT over the workload     311.4 mW                         312.1 mW
cells at synthesis                93,638                           93,779
cell area                         21,614 um2                       22,104 um2
================================  ===============================  ===============================

The worst setup path at SS is an input into its skid buffer, ``tm_in_tdata[112]`` into
``u_tm_in_skid.out_data[171]``; the worst hold at FF is the reorder output's token register into the scan
input of ``u_reorder.u_output_skid.out_data[174]``. Sign-off's effective constraints of both modes hold
``set_timing_derate -cell_check`` of 1.10 early and late on each of the five SRAM cells. In the flow's
timer on route-16's extraction (the command of ``make check-routed-slack``, with every SRAM input pin as
an endpoint), the worst macro input has 11.0 ps of hold at FF against a library hold time of 55.00 ps,
and 24.9 ps of setup at SS against -55.00 ps.

The project's own steps of the same run all passed on route-16: the views check (every model within
2.71, 2.70 and 2.72 ps of the routed block at SS, TT and FF, 46 port groups), routed timing on
sign-off's extraction (setup +5 ps at SS, hold +7 ps at FF), the clock report (port registers 26.3 ps at
SS and 18.9 ps at FF; macros 30.6 to 75.2 ps ahead, median 45.4), the SLVT share (7.2% of the routed
cells), floorplan and chains (utilization 65.2% over the L), scan shift through all 16 chains, the
four-state reset run, the latency benches on the unit netlists and on the routed netlist (4 and 5
cycles), and the netlist proof. In the same checkout, the landing check's other steps were run one by
one: ``make withdrawn``, ``lint``, ``check-grid``, ``check-route`` and ``contexts`` and sign-off's early
run on the placed DEF passed, and ``make check-slack`` failed with -30 ps after placement on the repeated
wire from the end of scan chain 14 to ``scan_out[14]`` (next, -18 ps at
``u_reorder.u_control.read_waiting``). That check's row now stands in ``signoff/pending``.

What the repair cost against signoff-8: 12.1 ps of setup at SS, half a point of VDD drop, 2,612 more
hold buffers by the flow's logs (9,141 against 6,529), 490 um2 of cell area and 141 cells at synthesis.
The memory macros' timing and power rest on their typical-only views and stated figures, so the slack
at macro pins, the power and the drop are estimates, as in the earlier runs.

Not run in signoff-9: the ``shift`` mode's clock report; DRC on the windows outside this run's one draw
(1,293 of the 1,617 on route-16).

Release run (release-3) and release 1.2
---------------------------------------

Run release-3 is ``signoff run signoff/goldeneye_pwe.toml --release -j 10`` on commit 026e056, which
adds signoff-9's record and records to 7f42463 and changes no input of the flow. It ran in signoff-9's
clone, brought forward to 026e056, where ``make final views`` first found every stage's inputs
unchanged; it judged that checkout's route-16. The landing check's remaining steps ran beside it in the
same checkout (signoff record of signoff-9). It took 55 minutes (06:10 to 07:05) and ended SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 392 s
   PASS  gatesim      24 of 24 items passed, 1169 s
   PASS  mutants      2 of 2 items passed, 1686 s
   PASS  drc          3 of 3 items passed, 2124 s
   PASS  clocks       16 of 16 items passed, 2954 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=312.14 period_ns=0.71111 setup_slack_ns=0.005928 hold_slack_ns=0.007089
   SIGNOFF PASS goldeneye_pwe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal signoff-9's. Commit 026e056 is release 1.2: layout route-16 from the repaired RTL,
signed off by signoff-9 (``make signoff`` in a clean clone, with the project's own steps) and release-3.
The project's own steps were not run again in release-3; they ran in signoff-9 on the same flow inputs.
The next commit lists the placed-timing check's miss in ``signoff/pending`` under the project's own key
``placed_setup``, which the sign-off command does not judge; release-3 ran with that file empty.

