Landing check on a clean checkout
=================================

The landing check (``make ci`` through ``.ci/run``) was run twice on a fresh clone with an empty
``build/``, on 8 threads, to see it whole before it lands.

First run
---------

At commit f7752ac the placement missed by 73 ps, on a path of the reorder decision that the run record
of the placement repair had listed as the first to fail (``write_pseudowire`` through the write-back
bypass to ``y2_in_order``, 22 cells). The early sign-off run failed its ``sdc`` check because the scan
ports had a functional delay of 0 ps, and ``make equivalence`` did not exist yet in the clean tree.

.. code-block:: text

   FAIL slack: worst setup slack -0.073 ns after placement, and signoff/pending has no placed_setup row
   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: [0, 0] ns as written at SS (max above 0)
   PASS  bench        15 of 15 items passed, 51 s
   PASS  mutants      2 of 2 items passed, 393 s
   5 passed, 3 failed

Fixes
-----

The reorder decision was shortened in the RTL (commits b5f7d9f and bf8e6db): the offset and window class
are worked out for every source of the expected number and picked late, the compares against the
write-back register are made a cycle ahead, and the oldest-waiting sweep takes three registered steps.
The scan ports got half the period as their functional budget, in the constraints and in an entry of
their own in the sign-off configuration.

Second run
----------

At commit 4c2e755, placement alone (``make place check-slack``):

==================================  ============  ============
figure (slow corner, ideal clocks)  first run     second run
==================================  ============  ============
cells at synthesis                  93,701        93,400
registers                           38,304        38,355
utilization over the L              62.96%        62.96%
worst setup slack                   -0.073 ns     +0.003 ns
total negative slack                -2.42 ns      0
design area after placement         83,700 um2    83,746 um2
SLVT share of the placed cells      5.3%          3.3%
hold violations, ideal clocks       not read      1,448
==================================  ============  ============

Hold is repaired behind the clock tree, which this check does not build. The worst setup slack has no
margin at this stage; the run record of the placement repair names the paths that routing and the
clock tree will make worse first.

Third run
---------

At commit 40f9fd2, with the joined supply grid and the grid check, the whole landing check passed on a
fresh clone in about 21 minutes on 8 threads:

.. code-block:: text

   pass slack: worst setup slack +0.006 ns after placement, slow corner, functional mode
   pass slvt: 4696 of 124705 cells are SLVT, 3.8% against at most 35%
   pass grid: 42 macros legal, every supply pin connected, VDD and VSS each one grid
   PASS early
   PASS equivalence
   PASS bench
   10 passed, 0 failed

Fourth run
----------

From the RTL freeze on, the landing check runs the flow through routing and the GDS and holds the routed
design to ``signoff/pending``. At commit 355bd87 it passed on a fresh clone in 33.5 minutes on 8
threads, with a sign-off run of two cores beside it. The clean build reproduced route-4: the same
routed slack, SLVT count and clock figures.

.. code-block:: text

   pass slack: worst setup slack +0.032 ns after routing, slow corner, extracted, functional mode
   pass slack: worst hold slack -0.021 ns, no worse than the listed -0.021 ns
   pass slvt: 5304 of 134244 cells are SLVT, 4.0% against at most 35%
   pass route: the router left no violation
   pass macro-advance: listed in signoff/pending: slow corner, 42 of 42 macros: least -17.7 ps ...
   Verdict: EQUIVALENT (exit 0)
   17 passed, 0 failed

Fifth run
---------

The checks of the placed layout (floorplan, placed slack, grid and sign-off's early run) now start as
soon as placement ends and run beside the rest of the flow (``scripts/ci.sh``). At commit 869f2d6 the
landing check passed on a fresh clone, with an empty ``HOME``, in 41.7 minutes on 8 threads. It ran
beside the flow and the first hour of a whole sign-off run (signoff-4) and a third flow, so the
machine's 15 cores carried about 24 threads for the first 40 minutes, and the time is longer than the
check takes alone. The clean build reproduced route-10: its DEF has the same SHA-256 (beginning
``3875eec6``) as the sign-off run's clean build.

.. code-block:: text

   pass slack: worst setup slack +0.022 ns after placement, slow corner, functional mode
   pass slack: worst setup slack +0.015 ns after routing, slow corner, sign-off's extraction, functional mode
   pass slack: worst hold slack +0.005 ns after routing, fast corner, sign-off's extraction, functional mode
   pass slvt: 6084 of 132772 cells are SLVT, 4.6% against at most 35%
   pass route: the router left no violation
   pass port-skew-clk-slow: listed in signoff/pending: skew 37.4 ps over 2822 port registers (364.9 to 402.2 ps), bar 35.6 ps
   18 passed, 0 failed

Sixth and seventh runs
----------------------

Both ran alone on the machine, on a fresh clone with an empty ``HOME``, on 8 threads.

At commit 2b51385 (the records of release 1.0 on top of the tagged commit) the landing check failed one
step of 18 in 37.0 minutes: the routed timing check stopped on a syntax error in the routed SPEF (STA-1670
at line 5,965,862). The routed timing check and the clock report were started side by side, and each
ran the extraction stage and wrote the same SPEF, so one read a file that the other was still writing;
the clock report passed. The earlier landing checks passed with the same race. The tagged commit
85ad09f has it too; it touches only the landing check, not the flow, the layout or sign-off, which runs
its steps one after another.

At commit 8158f5f the extraction is a step of its own before the routed checks start
(``scripts/ci.sh``). The landing check passed 19 of 19 steps in 39.7 minutes, and its clean build
reproduced route-11 (DEF SHA-256 beginning ``19ef9852``):

.. code-block:: text

   pass slack: worst setup slack +0.022 ns after placement, slow corner, functional mode
   pass slack: worst setup slack +0.014 ns after routing, slow corner, sign-off's extraction, functional mode
   pass slack: worst hold slack +0.005 ns after routing, fast corner, sign-off's extraction, functional mode
   pass route: the router left no violation
   pass port-skew-clk-slow: skew 33.7 ps over 2822 port registers (367.8 to 401.5 ps), bar 35.6 ps
   19 passed, 0 failed

Eighth to tenth runs
--------------------

The landing check at commit c8ff67e (route-13's flow and records) failed 8 of its 19 steps after 1,788
seconds: the extraction step stopped when the disk was full (a write error on the routed SPEF), and the
seven steps that read the extraction failed after it. The landing check's own build takes about 5 GB
(below); the disk was most likely filled by the build folders of earlier trial and sign-off runs that
had been left on the machine.

The same commit, in a clean clone with an empty build folder, alone on a machine with 119 GB free,
passed 19 of 19 steps in 19.0 minutes and left a build folder of 5.0 GB.

At commit e894c79 (route-15's flow) the landing check ran in a clean clone beside run signoff-8's flow,
8 threads each, and passed 19 of 19 steps in 21.6 minutes; its build folder took 5.0 GB:

.. code-block:: text

   pass route: global route left no congested gcell before detailed routing
   pass route: the router left no violation
   19 passed, 0 failed

At commit e6ddb76 (route-16's flow and the 96-context bench) the landing check ran in a clean clone with
nothing beside it, on 8 threads, and passed 20 of 20 steps in 19.6 minutes; its build folder took 5.2 GB.
Its routed DEF equals signoff-9's (SHA-256 beginning ``965631d9``), and the placed-timing check passes on
its ``signoff/pending`` row:

.. code-block:: text

   pass slack: worst setup slack -0.030 ns, no worse than the listed -0.030 ns
   pass slack: worst setup slack +0.005 ns after routing, slow corner, sign-off's extraction, functional mode
   pass slack: worst hold slack +0.007 ns after routing, fast corner, sign-off's extraction, functional mode
   PASS contexts
   20 passed, 0 failed

At commit 917fa39 (route-18's flow, the release-decision repair and its test) the landing check ran in a
clean clone on 8 threads, beside the last 20 minutes of run release-4, and passed 20 of 20 steps in
30.5 minutes; its build folder took 5.1 GB. Its routed DEF equals signoff-10's (SHA-256 beginning
``c44b420a``), and ``make contexts`` passes the 96-context bench in it (``+test=bursts``, 121,982 cycles):

.. code-block:: text

   pass route: global route left no congested gcell before detailed routing
   pass route: the router left no violation
   pass slack: worst setup slack -0.030 ns, no worse than the listed -0.030 ns
   pass slack: worst setup slack +0.015 ns after routing, slow corner, sign-off's extraction, functional mode
   pass slack: worst hold slack +0.006 ns after routing, fast corner, sign-off's extraction, functional mode
   20 passed, 0 failed

At commit 43d5ea1 (route-19's RTL, the errored-frame cases in ``+test=errors`` and signoff-12's records)
the landing check ran in a clean clone on 8 threads beside the release run release-5 and passed 20 of
20 steps in 35.4 minutes; its build folder took 5.1 GB. Its routed DEF equals signoff-12's (SHA-256
beginning ``4ff63619``), and ``make contexts`` passes the 96-context bench in it (``+test=bursts``,
121,982 cycles):

.. code-block:: text

   pass route: global route left no congested gcell before detailed routing
   pass route: the router left no violation
   pass slack: worst setup slack -0.014 ns, no worse than the listed -0.014 ns
   pass slack: worst setup slack +0.009 ns after routing, slow corner, sign-off's extraction, functional mode
   pass slack: worst hold slack +0.004 ns after routing, fast corner, sign-off's extraction, functional mode
   20 passed, 0 failed

Trial and sign-off builds are removed from the machine before a stop.
