run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
synth-1,synthesis,-0.055,,,,,81979,first-placement.rst
place-1,detailed placement,-0.599,-440.0,0.025,0.099,,88396,first-placement.rst
floorplan-2,floorplan (stopped at pins),,,,,,,notch-pins.rst
synth-3,synthesis,-0.005,,,,,80408,notch-pins.rst
place-3,detailed placement,-0.157,-12.8,-0.009,0.099,,86180,notch-pins.rst
place-4,detailed placement,-0.300,-46.5,-0.007,0.099,,86473,macro-halo.rst
place-5,detailed placement,-0.203,-14.4,-0.010,0.100,,86103,macro-halo.rst
place-6,detailed placement,-0.356,-37.4,-0.023,0.097,,86101,placement-repair.rst
place-7,detailed placement,0.020,0.0,-0.007,0.100,,86036,placement-repair.rst
place-8,detailed placement,-0.039,-0.049,-0.007,0.096,,86055,placement-repair.rst
place-9,detailed placement,0.023,0.0,-0.010,0.099,,86036,placement-repair.rst
synth-10,synthesis,-0.025,,,,,78433,placement-repair.rst
place-10,detailed placement,0.016,0.0,-0.008,0.100,,83966,placement-repair.rst
sizing,synthesis at 16/33/64 contexts,,,,,,,sizing-parameter.rst
place-11,detailed placement,-0.002,-0.002,-0.010,0.100,,84017,equivalence-check.rst
place-12,detailed placement,-0.073,-2.4,-0.009,0.099,,83750,equivalence-check.rst
slvt-1,detailed placement (SLVT share 5.3%),,,,,,,slvt-check.rst
ci-1,detailed placement (landing check),-0.073,-2.419,,,,83700,landing-check.rst
ci-2,detailed placement (landing check),0.003,0.0,,,,83746,landing-check.rst
place-13,detailed placement,0.021,0.0,,0.100,,83676,clock-tree.rst
cts-13,clock tree,-0.798,,-0.546,,,,clock-tree.rst
cts-14,clock tree,-0.298,,-0.233,,,,clock-tree.rst
cts-16,clock tree,0.003,0.0,0.0002,,,84181,clock-tree.rst
groute-16,global route,-0.007,-0.011,-0.0001,1121,,86438,clock-tree.rst
groute-17,global route,-0.107,-0.823,0.001,2616,,,clock-tree.rst
grid-1,detailed placement (grid check),0.006,0.0,,0.098,,83688,power-grid-check.rst
ci-3,detailed placement (landing check),0.006,0.0,,,,,landing-check.rst
cts-e1,clock tree (max skew 30 ps),-0.097,-1.478,,,,,routing.rst
cts-e2,clock tree (chains restitched by leaf),,,,,,,routing.rst
cts-e3,clock tree (restitched and LVT buffers),0.0003,0.0,0.006,,,,routing.rst
route-0,detailed route (groute-16),,,,1121,5321,,routing.rst
route-1,detailed route,0.024,0.0,,1119,21,84839,routing.rst
route-2,detailed route,0.047,0.0,-0.017,884,0,,routing.rst
route-3,detailed route,0.011,0.0,,951,0,85070,routing.rst
route-4,detailed route with hold repair on extracted wires,0.011,0.0,0.005,1085,0,84804,routing.rst
signoff-1,whole sign-off of route-4 (both modes),0.0105,0.0,0.0047,,6426,,signoff.rst
signoff-gs,gate-level simulation of route-4 (testbench mended),,,,,,,signoff.rst
views-1,hand-off views of route-4 and their check (SS TT FF),,,,,,,views-check.rst
correlation-1,routed check of route-4 on sign-off's extraction (router),0.0088,,0.0047,,,,correlation.rst
ir-5,static IR drop of the first layout with the narrow M9 pairs (sign-off's ir alone),,,,,,,power-grid.rst
route-5,detailed route: narrow M9 pairs; port registers and chain ends at the mean; M6 reserve a tenth; hold repair on sign-off's extraction,0.012,0.0,0.005,47,0,84737,clock-report.rst
signoff-2,make signoff from a clean checkout of 5156943 on route-5 (both modes),0.0117,0.0,0.0052,47,21738,84737,signoff.rst
route-6,detailed route: via stacks at a cut pitch of 0.14 um; port registers moved in one pass at the tree,0.008,0.0,0.005,71,0,84592,clock-report.rst
signoff-3,make signoff from a clean checkout of 6f87478 on route-6; cut off by a machine stop with no verdict,,,,,,84592,signoff.rst
route-7,detailed route: port registers moved in bounded rounds at the tree,,,,45,0,84609,clock-report.rst
route-8,detailed route: port registers moved on the routed late arrival (trial),,,,45,,,clock-report.rst
route-9,detailed route: macro taps and port registers moved on routed arrivals in one phase (trial),0.025,,0.005,45,,,clock-report.rst
route-10,detailed route: macro taps then port registers moved on routed arrivals at SS,0.015,0.0,0.005,45,0,84646,clock-report.rst
route-11,detailed route: macro taps then port registers moved on routed arrivals at SS in two port phases,0.014,0.0,0.005,45,0,84657,clock-report.rst
ci-869f2d6,landing check from a clean checkout of 869f2d6 (18 steps; beside a sign-off run and another flow),0.015,0.0,0.005,45,0,84646,landing-check.rst
signoff-4,make signoff from a clean checkout of 869f2d6 on route-10 (both modes); SIGNOFF PASS,0.0164,0.0,0.0051,45,0,84646,signoff.rst
drc-seed-2,sign-off's DRC alone with seed 2 on route-11 (324 other windows); passed,,,,,0,,signoff.rst
drc-seed-3,sign-off's DRC alone with seed 3 on route-11 (324 other windows); passed,,,,,0,,signoff.rst
signoff-5,make signoff from a clean checkout of 36842f1 on route-11 (both modes); SIGNOFF PASS,0.0127,0.0,0.0051,45,0,84657,signoff.rst
release-1,signoff run --release on a checkout of 85ad09f (route-11; build of signoff-5's clean checkout); SIGNOFF PASS and tag v1.0,0.0127,0.0,0.0051,45,0,84657,signoff.rst
ci-2b51385,landing check from a clean checkout of 2b51385 alone (18 steps); failed routed timing on a SPEF being written,,,,45,0,,landing-check.rst
ci-8158f5f,landing check from a clean checkout of 8158f5f alone (19 steps; extraction once); passed,0.014,0.0,0.005,45,0,84657,landing-check.rst
gr-12a,global route (trial): all south macros 2.16 um up,,,,4,,,global-route.rst
gr-12b,global route (trial): all south macros 4.32 um up,,,,4,,,global-route.rst
gr-12c,global route (trial): gr-12a with 100 congestion rounds,,,,4,,,global-route.rst
gr-12d,global route (trial): gr-12b with 100 congestion rounds,,,,4,,,global-route.rst
gr-12e,global route (trial): gr-12b and a route from scratch after the repairs,,,,9,,,global-route.rst
gr-12f,global route (trial): gr-12e with cells at 40% over the templates,,,,11,,,global-route.rst
gr-12g,global route (trial): gr-12b with cells at 40% over the templates,,,,5,,,global-route.rst
gr-12h,global route (trial): buffer 3.312 um up and encap 4.32 um up; 40% over the templates,,,,2,,,global-route.rst
gr-12i,global route (trial): buffer and encap 3.312 um up; 40% over the templates,,,,7,,,global-route.rst
gr-12j,global route (trial): buffer 3.024 um up and encap 4.32 um up; 40% over the templates,,,,2,,,global-route.rst
gr-12k,global route (trial): gr-12h with M9 end pairs 3 um inside a row's end,,,,6,,,global-route.rst
gr-12l,global route (trial): gr-12j with M9 end pairs 3 um inside a row's end,,,,3,,,global-route.rst
gr-12m,global route (trial): gr-12k and a route from scratch after the repairs,,,,8,,,global-route.rst
gr-12n,global route (trial): gr-12l with no M9 pair within 3 um of a pin face,,,,5,,,global-route.rst
gr-12o,global route (trial): gr-12n with the buffer 3.168 um up,,,,3,,,global-route.rst
route-12,detailed route (trial; taken back): south macros over a band of wires (5accdcb); port spread 51.5 ps and macro advance to 94.2 ps,-0.014,,0.008,3,0,,global-route.rst
route-12h,detailed route (trial; not taken): the flow of gr-12h to the end; port spread 40.6 ps,-0.012,,,2,0,,global-route.rst
route-12j,detailed route (trial; not taken): the flow of gr-12j to the end; port spread 50.7 ps,0.008,,0.007,2,0,,global-route.rst
route-12r,detailed route (trial; not taken): route-12 with the port moves' reach 40 um and 4 pins a net; port spread 54.3 ps,-0.017,,,3,0,,global-route.rst
route-13t,detailed route (trial): the flow of gr-12j with the clock tree's skew bounded at 30 ps; the same figures as route-13,0.005,,0.006,3,0,,global-route.rst
route-13u,clock tree (trial): as route-13t with the bound at 20 ps; stopped in routing once its tree equalled route-13t's,,,,,,,global-route.rst
route-13,detailed route: south macros over a band of wires; cells at 40% over the templates; clock tree balanced (skew bound 30 ps),0.005,0.0,0.006,3,0,,global-route.rst
signoff-6,make signoff from a clean checkout of c523652 on route-13 (both modes); SIGNOFF PASS,0.0055,0.0,0.0065,3,0,,signoff.rst
gr-14a,global route (trial): route-13 with cells at 40% for 35 um above the templates,,,,4,,,global-route.rst
gr-14b,global route (trial): route-13 with 40% for 25 um then 55% for 15 um above the templates,,,,7,,,global-route.rst
gr-14c,global route (trial): route-13 with 40% for 25 um then 50% for 20 um above the templates,,,,20,,,global-route.rst
gr-14d,global route (trial): route-13 with global placement's routability target at 0.9,,,,3,,,global-route.rst
gr-14e,global route (trial): route-13 with global placement's routability target at 0.8,,,,2,,,global-route.rst
gr-14f,global route (trial): route-13 and six rounds of padding the cells in and around the congested gcells,,,,1,,,global-route.rst
gr-14g,global route (trial): route-13 and a route of every net from scratch after the repairs with 100 congestion rounds,,,,2,,,global-route.rst
gr-14h,global route (trial): route-13 and the cells moved out of the congested gcells under placement blockages,,,,0,,,global-route.rst
route-14t,detailed route (trial): the flow of efc64e7 (cells moved out of the congested gcells after global route) in the working build,0.010,,0.006,0,0,,global-route.rst
route-14,detailed route: route-13's flow with the cells moved out of congested gcells after global route (efc64e7); tm_ac_out_tready drove an OR gate,0.010,0.0,0.006,0,0,,global-route.rst
signoff-7,make signoff from a clean checkout of efc64e7 on route-14; stopped after electrical failed (port_buffers: tm_ac_out_tready),,,,0,0,,signoff.rst
route-15,detailed route: route-14's flow with the signal ports' nets kept from global route on and the congested-gcell step keeping its blockages (e894c79),0.020,0.0,0.007,0,0,,global-route.rst
signoff-8,make signoff from a clean checkout of e894c79 on route-15 (both modes); SIGNOFF PASS,0.0180,0.0,0.0065,0,0,,signoff.rst
release-2,signoff run --release on 68ffbcf (route-15) in signoff-8's checkout; SIGNOFF PASS,0.0180,0.0,0.0065,0,0,,signoff.rst
route-16,detailed route: route-15's flow on the repaired reorder RTL with the SRAM checks derated by 10% (822955a); placed setup -0.030 ns,0.005,0.0,0.007,0,0,,global-route.rst
signoff-9,make signoff in a clean clone of 7f42463 on route-16 (both modes); SIGNOFF PASS,0.0059,0.0,0.0071,0,0,,signoff.rst
release-3,signoff run --release on 026e056 (route-16) in signoff-9's checkout; SIGNOFF PASS,0.0059,0.0,0.0071,0,0,,signoff.rst
route-17,detailed route: route-16's flow on the reorder control of c017b8e; 4 congested gcells left after the 12 rounds of the clearing step and one macro 19.5 ps ahead (failed),-0.013,,,4,,,global-route.rst
route-18,detailed route: route-17 with the widening clearing step (20 rounds) and two macro clock phases and a setup repair after the routed hold repair (6bc1a17); placed setup -0.030 ns,0.015,0.0,0.006,0,0,,global-route.rst
signoff-10,make signoff in a clean clone of 6bc1a17 on route-18 (both modes); SIGNOFF PASS,0.0153,0.0,0.0056,0,0,,signoff.rst
release-4,signoff run --release on 917fa39 (route-18) in signoff-10's checkout; SIGNOFF PASS,0.0153,0.0,0.0056,0,0,,signoff.rst
route-19,detailed route: route-18's flow (6bc1a17) on the reorder control of 4be8a55; no congested gcell after global route's repairs; placed setup -0.014 ns,0.009,,0.004,0,0,,global-route.rst
signoff-11,make signoff in a clean clone of 63e785b on route-19; SIGNOFF FAIL on the design check alone (13 bench runs where at most 12 are taken),0.0070,0.0,0.0040,0,0,,signoff.rst
signoff-12,make signoff in signoff-11's clone brought forward to 2b9dbf8 on route-19 (flow's inputs unchanged; both modes); SIGNOFF PASS,0.0070,0.0,0.0040,0,0,,signoff.rst
release-5,signoff run --release on 43d5ea1 (route-19) in signoff-12's checkout; SIGNOFF PASS,0.0070,0.0,0.0040,0,0,,signoff.rst
