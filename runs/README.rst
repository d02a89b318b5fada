Runs
====

Each row is one run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) in func mode, with 28 ps of uncertainty and 5% derates,
with ideal clocks until a clock tree is built. The record of each run is the
page named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 13 12 11 10 11 8 9 7 10 9

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - 078e1ba
     - synthesis
     - -455.2
     - -33,655
     - +23.8
     - n/a
     - n/a
     - 8,240
     - Synthesis
   * - place-1
     - 078e1ba
     - placement
     - -449.2
     - -76,449
     - not run
     - 0
     - not run
     - 55.2% utilization
     - Placement
   * - synth-2
     - f1fad95
     - synthesis
     - -119.9
     - not kept
     - +23.8
     - n/a
     - n/a
     - 8,474
     - Placement
   * - place-2
     - f1fad95
     - placement
     - -0.5
     - -0.5
     - not run
     - 0
     - not run
     - 9,451 (55%)
     - Placement
   * - cts-trial
     - 078e1ba
     - clock tree
     - -298.6
     - -10,372
     - +4.7
     - not run
     - not run
     - 3.0% SLVT
     - Clock tree trial
   * - place-3
     - 1004331
     - placement
     - -1.8
     - -1.9
     - not run
     - 0
     - not run
     - 9,458 (55%)
     - Clock tree, run cts-2
   * - cts-2
     - 7688b10
     - clock tree
     - -37.8
     - -158.8
     - +1.4
     - not run
     - not run
     - 10,107 (57%)
     - Clock tree, run cts-2
   * - route-1, global
     - 7688b10
     - global route
     - -619.4
     - -4,810
     - -40.7 (fast)
     - 0
     - not run
     - 10,153 (57%)
     - Routing
   * - route-1, detailed
     - 7688b10
     - detailed route, stopped in pass 2
     - not timed
     - not timed
     - not timed
     - 0
     - 11,745 markers
     - 10,153 (57%)
     - Routing
   * - route-2, detailed
     - 31be93c
     - detailed route, done
     - -341.3
     - -4,614
     - -46.1 (fast)
     - 0
     - 0 markers
     - 10,169 (57%)
     - Routing
   * - cts-3
     - 2185769
     - clock tree
     - -28.9
     - -89.7
     - +3.9 (fast)
     - not run
     - not run
     - 1,794 hold buffers
     - Clock tree, run cts-3
   * - route-3, detailed
     - 2185769
     - detailed route, done
     - -101.0
     - -3,751
     - -62.8 (fast)
     - 0
     - 0 markers
     - not read
     - Routing
   * - route-3-eco
     - b5fbeef
     - ECO, GDS, whole sign-off
     - -83.3
     - -3,121
     - -11.4 (shift FF)
     - 0
     - 0 markers; drc passes
     - 10,136 (57%)
     - Routing, ECO on route-3
   * - rc-correlation
     - 346a106
     - estimate against extraction, route-3-eco's views
     - -79.2 (estimate) against -83.3
     - -3,497 against -3,121
     - not run
     - n/a
     - n/a
     - 48.2 ohm/um, 0.200 fF/um
     - Wire estimate correlation
   * - route-4-clean
     - 1fdb8a9
     - clean make signoff, stopped in detailed routing
     - not timed
     - not timed
     - not timed
     - 0
     - 35,411 markers after pass 1, as route-3
     - not read
     - Routing, ECO routing
   * - route-4
     - f2b275b
     - first ECO on route-3's 6_final with the held nets, stopped in its route
     - not timed
     - not timed
     - not timed
     - 0
     - 42,934 and 10,755 markers after passes 1 and 2
     - not read
     - Routing, ECO routing
   * - route-3-eco2
     - 76cacc8
     - second ECO on route-3-eco, stopped in its route
     - -51.2 (estimate)
     - -267.6 (estimate)
     - +5.0 func and shift (estimate)
     - 0
     - 17, 29 and 2,095 markers in attempts 1 to 3, stopped
     - not read
     - Routing, second ECO on route-3-eco
   * - route-3-eco2b
     - 59209c5
     - route-3-eco2's placement routed again, retry of the named nets
     - -66.6 (own extraction)
     - -615.0
     - -11.3 (func FF)
     - 0
     - 6 markers, then 0 in attempt 2
     - not read
     - Routing, retry of the named nets
   * - launch-probe
     - 59209c5
     - beat gate clocked 2 to 4 buffers earlier, route-3-eco's extraction
     - lane compare -58.0 to +20.4 (estimate)
     - not read
     - 115 endpoints to -29.8 at FF before repair
     - n/a
     - n/a
     - n/a
     - Routing, changes that follow
   * - route-5
     - 59209c5
     - first ECO on route-3's 6_final, held-net route
     - -43.6 (own extraction)
     - -982.4
     - -11.4 (FF)
     - 0
     - 12 markers, then 0 in attempt 2
     - 10,063 (route-5-signoff)
     - Routing, first ECO on route-3's 6_final
   * - 6final-routing
     - 4214491
     - signoff run --only routing on route-3's 6_final
     - n/a
     - n/a
     - n/a
     - n/a
     - routing check passes
     - n/a
     - Routing, sign-off of route-5's first ECO
   * - route-5-signoff
     - 4214491
     - whole sign-off of route-5's 7_eco, SIGNOFF FAIL
     - -44.6
     - -990.1
     - -11.4 (FF)
     - 0
     - 3,032 router-rule violations, 865 deck errors, 1 short
     - 10,063
     - Routing, sign-off of route-5's first ECO
   * - clean-1
     - 307fe3c to 6_final, then 4214491
     - clean make final, then make signoff; stopped in the second ECO's route
     - 6_final -101.0, first ECO -43.6 (own extraction)
     - -982.4 (first ECO)
     - -11.4 (first ECO, FF)
     - 0
     - second ECO: 91 markers after pass 8, stopped
     - not read
     - Routing, clean build
   * - drt-native
     - 3cd4f3b
     - router's incremental mode on route-5's 7_eco, every net routed
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped with DRT-1231 in pass 1
     - n/a
     - Routing, sign-off of route-5's first ECO
   * - drt-native-2
     - 4f0e9f8
     - as drt-native, with the scan enable net rerouted first
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,057 violations counted at 80% of pass 1, stopped
     - n/a
     - Routing, sign-off of route-5's first ECO
   * - route-5-eco2-m15
     - 59209c5
     - second ECO on route-5 with a 15 ps hold margin, stopped in its route
     - -19.3 (estimate)
     - -34.5 (estimate)
     - +15.0 (estimate)
     - 0
     - 45,472 after pass 1, stopped
     - n/a
     - Routing, hold margin of 15 ps
   * - eco-native-1
     - dfaaff3, c7607b1, 28f51b5
     - route-5's ECO placement routed in the router's incremental mode, five attempts
     - n/a
     - n/a
     - n/a
     - n/a
     - DRT-1231 in every attempt (pass 1 or 3); 11,547 and 914 markers after passes 1 and 2 of attempt 4
     - n/a
     - Routing, ECO route in the router's incremental mode
   * - eco-full-1
     - 28f51b5
     - route-5's ECO placement, every net routed again, stopped
     - n/a
     - n/a
     - n/a
     - 0; the rule taken off 3 clock nets
     - 7,727 by 50% of pass 1, stopped
     - n/a
     - Routing, whole route of an ECO
   * - clean-2
     - df0dd59 to 6_final, then 28f51b5
     - clean make signoff, fitted wire values at placement and the tree; 6_final
     - -65.5 (6_final)
     - -1,948.1
     - -34.8 (FF)
     - 0
     - 0 after 8 passes (33,743 after pass 1)
     - 9,989 (clean-2-6final)
     - Wire estimate correlation, placement and tree stage on the fitted values
   * - clean-2-6final
     - df0dd59 (stages to 6_final)
     - whole sign-off of clean-2's 6_final, SIGNOFF FAIL (clocks, record), slack and electrical open
     - -65.5
     - -1,946 (111 endpoints)
     - -34.8 (FF); -242.8 (shift, scan_en)
     - 0
     - routing, drc and lvs pass
     - 9,989 (sign-off)
     - Routing, sign-off of clean-2's 6_final
   * - place-mwl-1
     - 3702028 with a maximum wire length of 100 um (not committed)
     - detailed placement to global route from clean-2's stitched placement
     - -55.9 (global route, after repair)
     - -472.3
     - -85.5 (FF)
     - 0
     - n/a
     - n/a
     - Wire estimate correlation, maximum wire length at placement
   * - place-fo-1
     - f4ec984 with a fanout limit of 32 (not committed)
     - detailed placement to global route from clean-2's stitched placement
     - -212.8 (global route, before repair)
     - -7,785.6
     - -185.4 (SS, before repair)
     - congestion after repair (GRT-0116)
     - n/a
     - n/a
     - Wire estimate correlation, fanout limit at placement
   * - clean-2-eco
     - 28f51b5
     - clean-2's first ECO, every net routed again; whole sign-off of it (-D final=7_eco), SIGNOFF FAIL (record), slack and electrical open; the second ECO stopped with RSZ-3006
     - -131.4
     - -10,090 (320 endpoints)
     - -48.8 (FF)
     - 0
     - 0 after the route; routing, drc, lvs and clocks pass
     - 10,081 (clean-2-eco)
     - Routing, first ECO of clean-2
   * - eco-guides-1
     - 1468922 (run by hand before that commit, same scripts)
     - clean-2's first ECO with an incremental global route in its session, routed in the router's incremental mode on the kept guides; stopped in pass 2
     - n/a
     - n/a
     - n/a
     - no net without guides
     - 5,412 after pass 1, no DRT-1231
     - n/a
     - Routing, ECO route on kept guides
   * - place-gain-1
     - bb21de8 with gain buffering at detailed placement (not committed)
     - detailed placement to global route from clean-2's stitched placement
     - -264.3 (global route, after repair)
     - -5,065.2
     - -59.2 (FF)
     - 0
     - n/a
     - n/a
     - Wire estimate correlation, gain buffering at placement
   * - place-split-1
     - bc3dd77 with buffer trees by location at detailed placement (in the flow from the commit after release 1.0)
     - detailed placement to 6_final from clean-2's stitched placement; whole sign-off of 6_final, SIGNOFF FAIL (clocks, record), slack and electrical open
     - -25.3
     - -205 (22 endpoints)
     - -24.8 (FF)
     - 0
     - routing, drc and lvs pass
     - 10,053 (sign-off)
     - Wire estimate correlation, buffer trees by location at placement
   * - clean-3
     - bc3dd77 (stages to 6_final those of 28f51b5; started at bb21de8 and restarted at bc3dd77 once 7_eco was written)
     - make signoff, final run of release 1.0: both ECOs routed whole on kept guides; SIGNOFF FAIL (clocks, electrical's stale pending row), slack open
     - -27.3
     - -380 (45 endpoints)
     - -2.9 (FF)
     - 0
     - 0 after each ECO route; routing, drc, lvs pass
     - 10,159 (sign-off)
     - Routing, clean-3 to its verdict
   * - cts-macro-slow-1
     - 28f46b1 with the macro chains tuned at the slow corner (not committed)
     - tree stage and global route from place-split-1's placement, 7 threads
     - -64.1 (global route, after repair)
     - -891.4
     - -31.2 (FF)
     - 0
     - n/a
     - n/a
     - Clock tree, trials on place-split-1's placement
   * - cts-leaf-chains-1
     - 28f46b1 with the chains threaded by leaf after the tree (not committed)
     - tree stage to 6_final from place-split-1's placement, 7 threads; 1,035 hold buffers at the tree against 1,767
     - -46.7 (6_final, own extraction)
     - -501.5
     - -39.8 (FF)
     - 0
     - 0 after the route
     - n/a
     - Clock tree, trials on place-split-1's placement
   * - clean-4
     - 28f46b1 (stages to 6_final those of place-split-1, the flow's placement since 1831f22)
     - make signoff on a clean clone whose build folder held place-split-1's stages: both ECOs with the clock round, routed whole on kept guides; SIGNOFF OPEN, slack open (on its pending row)
     - -12.1
     - -24.4 (3 endpoints)
     - +2.0 (FF)
     - 0
     - 0 after each ECO route; routing, drc, lvs pass
     - 10,188 (sign-off)
     - Routing, clean-4
   * - clean-5
     - 1e344a9 (stages to 8_eco those of clean-4)
     - make signoff in clean-4's clone: the threshold ECO (48 cells to their SLVT twins, no wire changed) as the final stage; SIGNOFF OPEN, slack open (on its pending row)
     - -5.1
     - -6.8 (2 endpoints)
     - +2.0 (FF)
     - 0
     - routing, drc, lvs pass
     - 10,188 (sign-off)
     - Routing, clean-5
   * - synth-credit-1
     - a0c1e02
     - synthesis: ``committed`` selects on ``word_taken`` after the sum; ``wr_ready`` to ``committed`` +5.4 to +151.1 ps
     - -22.6
     - -22.6
     - +23.8
     - n/a
     - n/a
     - 8,454
     - wr_ready into the credit counter
   * - clean-6, 6_final
     - a0c1e02 (empty build folder)
     - make signoff, 14 threads a stage: synthesis to 6_final in 1 h 32 min (detailed route 3,481 s)
     - -52.6
     - -184.8
     - -69.3 (FF)
     - 0
     - 0 markers
     - not read
     - Routing, clean-6
   * - clean-6, 7_eco
     - a0c1e02, second route attempt as a890e68
     - one routed ECO: 3,351 cells new, moved or resized; whole route 3,665 s (1 marker), incremental retry 1,538 s (0)
     - -23.4
     - -37.9
     - +3.0 (FF)
     - 0
     - 0 markers
     - not read
     - Routing, clean-6
   * - clean-6, sign-off at a890e68
     - a890e68 (stages to 7_eco of a0c1e02)
     - threshold ECO (85 cells), whole sign-off: SIGNOFF FAIL, slack open (hresetn to ahb_readyout through a hold delay cell), electrical failed (2 clock pins at FF)
     - -3.9
     - -3.9 (1 endpoint)
     - +3.0 (FF)
     - 0
     - routing, drc, lvs pass
     - 10,363 (sign-off)
     - Routing, clean-6
   * - clean-6
     - 8ec6db0 (stages to 7_eco of a0c1e02)
     - threshold ECO with delay cells and slew drivers (87 cells), whole sign-off: SIGNOFF OPEN, electrical open (1 clock pin at 320.4 ps at FF, on its pending row); every project check passes
     - +9.6
     - 0
     - +3.0 (FF)
     - 0
     - routing, drc, lvs pass
     - 10,363 (sign-off)
     - Routing, clean-6
   * - clean-7
     - 873d610 (empty build folder)
     - make signoff with clean-6's final flow: bit for bit clean-6's up to 6_final; stopped in the routed ECO, not finished
     - -52.6 (6_final)
     - -184.8
     - -69.3 (FF)
     - 0
     - 0 markers
     - not read
     - Routing, clean-7
   * - eco-incr-1
     - a8554a1
     - the routed ECO's route alone on clean-6's ECO placement, incremental after unwiring 49 nets split on a gcell line inside a pin: 0 markers in 2,137 s; the threshold ECO after it: 41 cells, +10.1 ps
     - -22.7
     - -34.8
     - +3.2 (FF)
     - 0
     - 0 markers
     - not read
     - Routing, eco-incr-1
   * - clean-8, 6_final
     - 3c39f23 (empty build folder)
     - make signoff, 14 threads a stage: synthesis to 6_final in 1 h 29 min, bit for bit clean-6's
     - -52.6
     - -184.8
     - -69.3 (FF)
     - 0
     - 0 markers
     - not read
     - Routing, clean-8
   * - clean-8
     - 3c39f23 (empty build folder)
     - routed ECO in the incremental mode (1,906 s, 0 markers), threshold ECO (41 cells), whole sign-off in 2 h 45 min from empty: SIGNOFF FAIL, clocks failed (2 register clock pins at 68.6 ps at TT against 60); electrical and slack pass; every project check passes
     - +10.1
     - 0
     - +3.2 (FF)
     - 0
     - routing, drc, lvs pass
     - 10,363 (sign-off)
     - Routing, clean-8
   * - eco-clock-1
     - 628795d (trial, stages to 6_final of clean-8)
     - routed ECO with a far pin's clock buffer beside its leaf driver, and threshold ECO: 0 markers; worst register clock pin 50.7 ps at SS (clean-8: 74.0)
     - +10.3
     - 0
     - +3.3 (FF)
     - 0
     - 0 markers
     - not read
     - Routing, eco-clock-1
   * - grt-clock-1
     - 681d26f (trial, own session on clean-8's 4_cts.odb)
     - the global route's steps at one thread, clock guides by layer after the first and the incremental route (equal to clean-8's on all 1,215 clock nets): 34 non-leaf clock nets with 1,713 um of guide on M2 to M4 after the first route
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - Clock tree, branch nets leave M5 and M6
   * - clean-9
     - 681d26f (empty build folder)
     - make signoff from empty in 2 h 37 min: stages bit for bit clean-8's to 6_final and eco-clock-1's after; routed ECO in the incremental mode (1,838 s, 0 markers), threshold ECO; SIGNOFF PASS, 28 classes pass, every project check passes; release 1.1
     - +10.3
     - 0
     - +3.3 (FF)
     - 0
     - routing, drc, lvs pass
     - 10,363 (sign-off)
     - Routing, clean-9
   * - reset-tree-1
     - eeeccc5 (trial, scratch build at 4 and 2 threads, flow change not kept)
     - synthesis's 15 buffers behind the reset's root buffer removed before global placement: -2.6 ps after detailed placement (clean-10: -9.6), but -70.1 ps after the tree stage (clean-10: -54.2), every miss from rst_n
     - -70.1
     - -3,852
     - +4.7 (FF)
     - not run
     - not run
     - not read
     - Routing, clean-10
   * - clean-10
     - eeeccc5 (empty build folder)
     - make signoff with setup_ready gated by rst_n: 6_final at -29.2 ps (TNS -85.6 ps); the routed ECO's shift hold repair put a 107.6 ps delay cell on wr_ready ahead of its port buffer, estimate -85.7 ps after its repairs; stopped at 15:22 in the ECO's route, no verdict
     - -29.2 (6_final)
     - -85.6 (6_final)
     - -26.7 (6_final, SS)
     - 0
     - not run
     - not read
     - Routing, clean-10
   * - eco-shift-1
     - eeeccc5 (trial, own session of the ECO script on clean-10's 6_final at 2 threads)
     - setup_ready left out of the shift hold repair: still 85 delay cells for 104 endpoints; stopped after the repair on a missing command, change not kept
     - not read
     - not read
     - not read
     - n/a
     - not run
     - not read
     - Routing, clean-10
   * - eco-hold-1
     - 35675b7 (trial, own session of the ECO script on clean-10's 6_final at 8 threads)
     - shift hold repaired under the func constraints with the shift mode's hold terms first: 100 delay cells for 120 endpoints, none on wr_ready; estimate func setup +0.5 ps, shift hold +9.9 ps at FF
     - +0.5 (estimate)
     - 0 (estimate)
     - +9.9 (FF, estimate)
     - n/a
     - not run
     - not read
     - Routing, clean-11
   * - clean-11
     - 35675b7 (build folder with clean-10's stages to 6_final)
     - make signoff, routed ECO and threshold ECO redone: route 0 markers in 4,876 s, 7_eco -47.4 ps, 8_eco +10.0 ps; SIGNOFF FAIL: hold -3.4 ps at FF on three scan hops, port check on rst_n and setup_ready; macro-writes failed to build
     - +10.0
     - 0
     - -3.4 (FF)
     - 0
     - routing, drc, lvs pass
     - 10,425 (sign-off)
     - Routing, clean-11
   * - port-buffer-1
     - ab67956 (trial, sessions on clean-11's 8_eco, placement estimate)
     - a buffer on each side of the reset gate: rst_n to setup_ready -19.4 ps; with the root buffer behind the rst_n buffer -26.1 ps
     - -19.4 (path)
     - not read
     - not read
     - n/a
     - not run
     - not read
     - Routing, hold ECO
   * - clean-12
     - ab67956 (build folder with clean-11's stages to 8_eco)
     - make signoff with the hold ECO (9_eco): 3 delay cells, hold +6.3 ps at FF estimated; stopped in the ECO's route once clean-11's verdict showed the port check
     - +10.0 (estimate)
     - 0 (estimate)
     - +6.3 (FF, estimate)
     - not run
     - not run
     - not read
     - Routing, hold ECO
   * - clean-13
     - e51c321 (build folder with clean-11's stages to 8_eco)
     - hold ECO with a buffer on each side of the reset gate: rst_n to setup_ready -13.4 ps estimated; stopped in the ECO's repair
     - -13.4 (path, estimate)
     - not read
     - not read
     - not run
     - not run
     - not read
     - Routing, hold ECO
   * - port-buffer-2
     - e51c321 (trial, sessions on clean-11's 8_eco, placement estimate)
     - four inverting stages with an inverter at each port: +1.0 ps; with the root buffer moved beside the pin +7.5 ps (reset tree 13 ps worse)
     - +7.5 (path)
     - not read
     - not read
     - n/a
     - not run
     - not read
     - Routing, hold ECO
   * - clean-14
     - 0989816 (build folder with clean-11's stages to 8_eco)
     - hold ECO with the four-stage reset gate: stopped after six minutes with ODB-0373, a net marked do-not-touch before its pins were connected
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - Routing, hold ECO
   * - clean-15
     - d3c1a2d (build folder with clean-11's stages to 8_eco)
     - make signoff with the hold ECO (9_eco): 3 delay cells and the four-stage reset gate, route 0 markers in 3,933 s; SIGNOFF PASS, 28 classes pass, every project check passes
     - +8.3
     - 0
     - +5.8 (FF)
     - 0
     - routing, drc, lvs pass
     - 10,426 (sign-off)
     - Routing, hold ECO
   * - rate-1
     - f9a904c and fa47388's pc_control (bench, scratch phases)
     - RTL: accept intervals of 12 groups of three-word, one-word and no-word items; the groups in the Plan's cases run at 2.000, the others as the cycle model says
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Accept rate
   * - clean-16 (f9a904c)
     - f9a904c (empty build folder)
     - make signoff with the credit mend: detailed placement's repair stopped with ODB-0372 on a pin swap at the ready gate
     - not read
     - not read
     - not read
     - n/a
     - not run
     - not read
     - Routing, Clean-16
   * - clean-16 (ee34e20)
     - ee34e20 (empty build folder)
     - pin swaps skipped: detailed placement -54.7 ps on rst_n paths (root buffer in the middle of the die, 178 ps on the port net); stopped in the tree stage
     - -54.7
     - not read
     - not read
     - n/a
     - not run
     - not read
     - Routing, Clean-16
   * - place-root-1
     - ee34e20 with the root buffer moved after global placement (trial on f9a904c's synthesis)
     - detailed placement +0.7 ps; trial route -0.8 ps from setup_valid into control.offer
     - -0.8 (trial route)
     - not read
     - not read
     - 0
     - not run
     - not read
     - Routing, Clean-16
   * - clean-16 (ba27e9c)
     - ba27e9c (empty build folder)
     - offer without the accept term, root buffer moved after placement: detailed placement -123.5 ps, tree stage repair -194.0 ps, all on rst_n; stopped
     - -194.0 (tree stage)
     - -15,349.8 (start-point TNS)
     - not read
     - n/a
     - not run
     - not read
     - Routing, Clean-16
   * - root-fixed-1
     - ba27e9c synthesis, root buffer fixed at the pin before global placement (trial, 4 threads)
     - detailed placement's repair stalled at -229.0 ps; stopped
     - -229.0
     - not read
     - not read
     - n/a
     - not run
     - not read
     - Routing, Clean-16
   * - root-fixed-2
     - ba27e9c synthesis, root fixed and synthesis's 15 reset buffers removed (trial, 4 threads)
     - detailed placement +0.1 ps after repair; trial route -2.6 ps (counters), no overflow
     - -2.6 (trial route)
     - not read
     - not read
     - 0
     - not run
     - not read
     - Routing, Clean-16
   * - clean-16
     - 284623a (empty build folder), restarted at 437c72d (records only) from the detailed route
     - make signoff with the credit mend, the reset's root buffer fixed at its pin and synthesis's reset buffers removed: tree stage -36.5 ps, global route -60.6 ps after repair (slew on one estimated wire), no overflow; first start stopped in the detailed route's third pass; the restart routed with 0 markers and reads -54.8 ps at 6_final (the same wire); the routed ECO, restarted at 1411e13 after GRT-0116, routed to 0 markers; SIGNOFF FAIL on clocks alone (one register clock pin at 75.8 ps at TT)
     - +8.0 (9_eco)
     - 0.0
     - +6.4 (FF, 9_eco)
     - 0
     - pass
     - not read
     - Routing, Clean-16
