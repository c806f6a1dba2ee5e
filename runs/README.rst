BICHIR-DFE runs
===============

Each row is one run of the flow. Timing is at the slow corner (SS, 0.63 V,
100 C) with the functional SDC, 30 ps uncertainty and 5% derates. Before the
clock tree, clocks are ideal and parasitics are estimated from placement.
Runs c1 and later have propagated clocks, and their hold column gives the
worse of SS and FF. Overflow is that of global routing. Area is the standard-cell area
without macros unless marked.

.. list-table::
   :header-rows: 1
   :widths: 6 8 18 9 10 6 7 14 10 30

   * - Run
     - Lanes
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - Area (um2)
     - Cells
     - Note
   * - f1
     - 2
     - synthesis, failed
     -
     -
     -
     -
     -
     -
     - two register arrays of the core registers left as memories
   * - f2
     - 2
     - synthesis
     -
     -
     -
     -
     - 17,089
     - 143,008
     - first synthesis, 10,215 flip-flops (first_synthesis.rst)
   * - s1
     - 1
     - synthesis
     -
     -
     -
     -
     - 8,859
     - 73,732
     - same RTL, 5,532 flip-flops, sets LANES = 1
   * - f4
     - 2
     - global placement
     - -366.9
     - -709.1
     -
     -
     - 20,700
     - 173,924
     - decision loop 1,112 ps, FIR tap select (two_lane_trial.rst)
   * - f7
     - 2
     - detailed placement
     - -186.5
     - -577.3
     -
     -
     - 20,738
     - 174,078
     - after repair_timing, 7,328 endpoints failing
   * - l1
     - 1
     - global placement
     - -429.6
     - -748.1
     -
     -
     - 15,409
     - 129,734
     - re-pipelined datapath, arith_tree, ABC speed script, 59.4% utilization (one_lane_placement.rst)
   * - l2
     - 1
     - global placement
     - -422.4
     - -805.3
     -
     -
     - 15,090
     - 127,644
     - ABC mapped for 550 ps, outline with repair growth, 51.8% utilization
   * - f9
     - 1
     - synthesis
     - +121.8
     - 0
     -
     -
     - 13,349
     - 116,999
     - ABC area script, netlist slack without wires, SLVT 33.4%

   * - p1
     - 1
     - global placement
     - -176.9
     - -179.1
     -
     -
     - 15,615
     - 136,184
     - netlist of f9, 50.5% utilization, 2,877 endpoints failing (placed_timing.rst)
   * - p2
     - 1
     - detailed placement
     - -67.8
     - -77.3
     - -10.7
     -
     - 15,635
     - 136,268
     - after repair, decision loop 579 ps, SLVT 29.8%, 50.6% utilization, early sign-off and floorplan check pass; IR estimate VDD 20.22 mV (ir_estimate.rst)
   * - p3
     - 1
     - detailed placement
     - -16.9
     - -1.10
     - -10.7
     -
     - 15,697
     - 136,653
     - second repair_timing on the legal placement, SLVT 32.6%, 50.8% utilization, early sign-off and floorplan check pass
   * - c1
     - 1
     - clock tree and repair
     - -38.8
     - -35.9
     - +11.4
     -
     - 16,569
     - 146,654
     - propagated clocks, placement parasitics, 4,588 hold buffers, SLVT 33.5%, 53.4% utilization, core skew 203 ps at SS (first_full_pass.rst)
   * - g1
     - 1
     - global route, hold repair
     - -97.7
     - -127.0
     - -3.0
     - 0
     - 16,613
     - 147,234
     - global-route parasitics, no setup repair, SLVT 33.4%, 53.5% utilization
   * - r1
     - 1
     - detailed route, stopped
     -
     -
     -
     -
     - 16,613
     - 147,234
     - 26,135 violations after the first of its iterations (35 min, 41.7 GB at 14 threads), stopped
   * - r2
     - 1
     - detailed route
     -
     -
     -
     - 0
     - 16,613
     - 147,234
     - from the global routes of g1, 14 threads, 8 iterations, 2 h 02 min, 0 violations, 814,750 um of wire, 47.5 GB peak; sign-off routing, DRC (sampled) and LVS pass on it
   * - e1
     - 1
     - threshold-swap ECO on r2
     - -72.6
     - -22.9
     - -9.3
     - 0
     - 16,613
     - 147,234
     - flow extraction, from -85.6 ps and -83.1 ns; 4,688 cells RVT to LVT, 2,212 LVT to SLVT, SLVT 34.9%; no wire moved (first_full_pass.rst); ``make swap`` rebuilds it byte for byte as ``6_4_swap.odb``
   * - k1
     - 1
     - clock and repair ECO on e1, detailed route
     - -33.0
     - -2.18
     - +8.2
     - 0
     - 16,636
     - 147,532
     - extracted parasitics of e1 for untouched nets; 12 clock nodes hoisted, 4 SRAM clock buffers, 2 slew buffers, 13 slew and 282 hold buffers; 552 nets rerouted, 12 threads, 7 iterations, 1 h 20 min, 0 violations, 815,308 um, 45.6 GB peak
   * - e2
     - 1
     - threshold-swap ECO on k1
     - -37.1
     - -4.43
     - -21.3
     - 0
     - 16,636
     - 147,532
     - flow extraction of k1 read -40.9 ps, -6.83 ns and hold -24.1 ps; 1,007 cells RVT to LVT, 104 LVT to SLVT, SLVT 34.9%; sign-off: setup -37.1 ps (412 endpoints), hold -17.7 ps at FF (72 endpoints), clock-pin slew passes
   * - m1
     - 1
     - ``make signoff`` from a clean checkout, through the threshold swap on the routed database; stopped in the route ECO, then run again from it, whose detailed routing failed (DRT-1231)
     - -73.6
     - -23.3
     - -8.4
     - 0
     - 16,624
     - 147,390
     - commit 3d08f17, 14 threads throughout; databases byte-identical to the earlier build from scan to the tree stage; detailed route 0 violations after 8 iterations, 1 h 54 min, 816,445 um, 46.8 GB peak; route ECO read -32.9 ps at global route; continued at commits 0373057 and 37e286c, the route ECO's detailed routing stopped in its third pass on a pin without access point both times; at 87eb58a the stage routes the nets that meet a pin on a grid line again, its routing ended with 0 violations, and the whole sign-off on the clone's final files ended SIGNOFF OPEN: setup -41.8 ps (488 endpoints, -5.98 ns), hold -14.9 ps at FF (74), slew on 26 to 36 pins, IR 1.44%; ``make signoff`` itself at 95519a0 (documents only since 87eb58a) in the same clone found every stage up to date, ran the own checks (only the two listed misses) and the whole sign-off, and ended SIGNOFF OPEN, 25 passed, exit status 0, with the same figures (first_full_pass.rst)
   * - m2
     - 1
     - route ECO repair-only pass on extracted parasitics, detailed route, third threshold swap, GDS, own checks, whole sign-off
     - -42.2
     - -5.60
     - +5.0
     - 0
     - 16,665
     - 147,924
     - commit 8f0bc2e in m1's clone, m1's first route ECO pass and second swap carried over (stamps written by hand); net58735 split, 21 hold buffers; 877 nets rerouted, 0 violations after 7 passes, 59 min, 817,271 um, 47.7 GB peak; sign-off: no slew miss, hold passes at every corner, 5 port registers over 50 ps at SS; first ``make signoff`` SIGNOFF FAIL only on the stale electrical row and the recorded hold figure; with both renewed (a9ba548, a22c58a) ``make signoff`` ended SIGNOFF OPEN, 26 passed, slack (setup) and clocks open (first_full_pass.rst)
   * - ci1
     - 1
     - global placement
     - -181.2
     - -164.3
     -
     -
     - 15,730
     - 137,518
     - ``make ci`` from a clean clone of 4c9142c in 1,387 s on 6 threads, function checks and flow side by side; function checks, early sign-off and floorplan check pass; the same figures as run ci0, which timed the old ``make ci`` part by part (ci_time.rst)
   * - x1
     - 1
     - global placement
     - -101.8
     - -21.3
     -
     -
     -
     - 133,808
     - bank decision fields registered in P6; look-ahead candidates -76.2 ps, 420 endpoints (rtl_path_fixes.rst)
   * - x2a
     - 1
     - global placement
     - -96.3
     - -17.8
     -
     -
     -
     - 121,703
     - all four RTL path fixes, first form of the sine table's sign flip (rtl_path_fixes.rst)
   * - x2b
     - 1
     - global placement
     - -156.2
     - -20.6
     -
     -
     -
     - 110,943
     - all four fixes, final RTL; worst path the phase update (a NAND3x1 driving 22.6 fF), derotator products meet, SLVT 28.2% (rtl_path_fixes.rst)
   * - t1 to t3
     - 1
     - clock tree alone on run p3's placement
     -
     -
     -
     -
     -
     -
     - leaf-level tree: clk arrivals over 7,970 sinks at SS spread 115.8, 73.4 and 47.3 ps, against 206.3 ps for the stock tree of run c1 (clock_tree.rst)
   * - q1
     - 1
     - placement, clock tree, global routing (stopped)
     - -48.0
     - -45.3
     - +1.2
     -
     - 16,396
     - 143,454
     - new placement repair, wire estimate and tree on run p3's global placement (frozen RTL); placement -22.1 ps with SLVT 34.1%; tree spread 47.5 ps; 5,383 hold buffers; stopped in global routing once run n1 reached it (clock_tree.rst)
   * - n1
     - 1
     - synthesis to detailed routing from an empty build folder (path-fixed RTL)
     - -87.1
     - -9.23
     - -12.1
     - 0
     - 15,329
     - 130,601
     - commits 577e317 (to placement) and 236848f (from the clock tree), 8 threads; placement +20.5 ps, TNS 0, SLVT 31.1%; tree spread 51.8 ps over 8,092 clk sinks at SS; +2.2 ps and 5,492 hold buffers after the clock tree; global routing -53.6 ps before its hold repair (370 buffers), SLVT 32.1%, 49.7%; detailed routing at 12 threads ended without a message in its second pass (peak 41.2 GB), run again at 10 threads: 0 violations after 7 passes (22,337, 3,132, 2,162, 100, 3, 3, 0), 1 h 07 min, 782,221 um, 1,248,396 vias, 40.9 GB peak (clock_tree.rst)
   * - t4, t5
     - 1
     - clock tree alone on the placements of runs n1 and n2
     -
     -
     -
     -
     -
     -
     - slew-bound leaves with delay buffers: spread 42.2 ps over 8,092 clk sinks at SS on n1's placement (t4, n1 itself 51.8 ps); the sizing target raised to the 90th percentile of leaf arrivals: 49.8 ps on n2's placement, not kept (t5) (clock_tree.rst)
   * - n2
     - 1
     - synthesis to the final database from an empty build folder, GDS, views and sign-off: SIGNOFF PASS
     - +2.6
     - 0
     - +6.3
     - 0
     - 14,971
     - 126,462
     - commit 891ba26, 8 threads (routing 10); placement +20.2 ps, SLVT 31.1%; tree spread 41.9 ps at SS, 249 delay buffers; -4.6 ps and 2,677 hold buffers after the clock tree, -57.6 ps (TNS -12.06 ns) and 267 hold buffers at global routing; 0 violations after 8 passes (1 h 17 min, 762,849 um, 40.5 GB); on the routed extraction setup -41.0 ps over 186 endpoints (TNS -2.49 ns), hold -0.3 ps, clk skew 49.6/40.3/37.1 ps at SS/TT/FF; threshold swaps -9.2 ps; route ECO passes (330 and 0 hold buffers, 1,076 and 288 nets routed again, 0 violations) and two more swap rounds; the row's slack is the flow's extraction of the final database, its cell count that of the threshold swaps (fill excluded) and its area that of global routing; SLVT 32.82%, 763,228 um; sign-off at commit 9cab3b4 in the same clone: SIGNOFF PASS, 27 checks, setup +2.6 ps at SS, hold +4.2 ps at FF, port registers within 14.8 ps, clock-pin slew 58.9 ps at TT, IR 9.36 mV at 1.0 times (signoff_n2.txt, clock_tree.rst)
   * - ci5
     - 1
     - global placement
     - -120.3
     - -31.47
     -
     -
     - 14,413
     - 121,613
     - ``.ci/run`` with an empty HOME from a clean clone of a6ba371 at the default thread counts, beside a sign-off run: passed in 1,186 s; function checks, early sign-off, floorplan and bump checks pass; global placement as in run n2 (ci_time.rst)
   * - rel1
     - 1
     - release 1.0: synthesis to the final database, GDS, views, own checks and sign-off in one ``make signoff`` from an empty build folder: SIGNOFF PASS
     - +2.6
     - 0
     - +6.3
     - 0
     - 14,971
     - 126,462
     - columns as in run n2's row; clean clone of release commit a752d95 beside the locked limits, 8 threads (routing 10); every stage as in run n2 (placement +20.2 ps, tree spread 41.9 ps, 2,677 and 267 hold buffers, 0 routing violations, 762,849 um after detailed routing); stopped by hand at the start of the second route ECO pass and resumed; final database and GDS equal to run n2's byte for byte; sign-off SIGNOFF PASS with 29 checks (lock compared, record equal to n2's figures), setup +2.6 ps at SS, hold +4.2 ps at FF; all seven own checks pass; then ``signoff run --release`` in the same clone: SIGNOFF PASS, 29 checks, 92 min (signoff_rel1.txt)
   * - t6, t7
     - 1
     - clock tree stage (t6), and global routing (t7), on run rel1's placement
     - -1.0
     - -0.002
     - +3.9
     - 0
     - 14,936
     - 125,467
     - scan chains ordered by clock leaf in the clock tree stage (``SCAN_ORDER=leaf``), 6 threads; t6 with the new hops connected straight: -12.0 ps (TNS -0.64 ns) and 1,418 hold buffers after the tree; t7 with hops over 10 um buffered (738): the row's figures after the tree, 1,424 hold buffers against rel1's 2,677 (95 chains at scan inputs against 1,287), then at global routing -63.0 ps (TNS -10.63 ns), hold +2.0 ps and 77 hold buffers against rel1's 267, SLVT 33.4%; not routed (scan_order.rst)
   * - ci8
     - 1
     - global placement
     - -120.3
     - -31.47
     -
     -
     - 14,413
     - 121,613
     - ``.ci/run`` with an empty HOME from a clean clone of f95ee14 (the scan order change) at the default thread counts, beside release 1.0's ``--release`` run: passed in 1,411 s; scan stage database equal to rel1's (ci_time.rst)
   * - ci9
     - 1
     - global placement
     - -113.3
     - -27.78
     -
     -
     - 14,455
     - 122,440
     - ``.ci/run`` with an empty HOME from a clean clone of d2231c0 (clock slew limit in both SDC files, estimate fitted to rel1's extraction) at the default thread counts, beside trials that held the one-minute load at 22 to 27: passed in 2,689 s (ci_time.rst)
   * - sl5
     - 1
     - clock tree stage, from an empty build folder
     - +0.6
     - 0
     - +6.9
     -
     - 14,968
     - 126,354
     - ``make cts THREADS=4`` at f0a9185; placement +20.5 ps; tree spread 56.3 ps over 8,092 clk sinks at SS, 213 delay buffers, 1,572 hold buffers; clock-pin slew at SS on the estimate 126 of 10,418 pins over 60 ps, worst 74.6 ps (clock_slew.rst)
   * - sl9
     - 1
     - clock tree stage on sl5's placement
     - +18.5
     - 0
     - +2.3
     -
     - 15,033
     - 126,742
     - tree and leaves bound to 54 ps at SS on the estimate, port buffers, tree nets halved, ICGx6p67DC and ICGx8DC leaves; spread 57.0 ps, 204 delay buffers, 1,781 hold buffers; clock-pin slew at SS on the estimate 1 of 10,416 pins over 60 ps, worst 61.0 ps, TT 45.3 ps, FF 43.3 ps (clock_slew.rst)
   * - ci10, ci11
     - 1
     - global placement
     - -124.1
     - -42.39
     -
     -
     - 13,829
     - 116,369
     - ``.ci/run`` with an empty HOME from clean clones of 8122f6c and 3cb340e (disable fixes, 3:2 die, clock tree slew fix), beside run n3: passed in 1,034 s and 862 s (ci_time.rst); ci11's figures
   * - pl16
     - 1
     - global routing
     - -112.4
     - -58.75
     - -13.9
     -
     - 14,376
     - 120,390
     - release 1.0's wire estimate instead of the fitted one, on run n3's RTL and die at 6 threads, tree stage of release 1.0: placement +19.5 ps, tree -12.0 ps; not kept (disable_and_outline.rst)
   * - gr1
     - 1
     - global routing
     - -56.0
     - -4.95
     -
     -
     -
     -
     - two setup repair passes on run n3's first global routing database, 12 min at 4 threads, read before the changed nets were routed again (disable_and_outline.rst)
   * - n3
     - 1
     - final database (``6_final``), GDS and sign-off not run
     - +3.0
     -
     - +7.9
     -
     - 14,445
     - 121,131
     - clean clone of main, disable fixes and 3:2 die, 8 threads (routing 10): placement +14.3 ps (116,601 cells); first pass with release 1.0's tree stage: tree -10.1 ps, global routing -126.9 ps (TNS -25.78 ns); second pass with the tree slew fix and setup repair at global routing: tree -12.6 ps, spread 62.1 ps, 1,927 hold buffers, global routing -96.4 ps (TNS -5.39 ns), 0 routing violations, 782,816 um, routed extraction -75.8 ps and hold -7.5 ps, then -4.5 ps after the swaps, +0.5 ps after the first route ECO pass and the row's figures after the second (0 violations each); SLVT 33.94%; the routed tree has 47 clock pins over 60 ps at SS, 6 at TT, 4 at FF (disable_and_outline.rst)
   * - ce1
     - 1
     - first route ECO pass, stopped
     - -38.4
     -
     -
     -
     -
     -
     - clock slew repair trial on run n3's ``6_4_swap``, one bound of 50 ps for every net, never committed: 149 drivers sized up and 6 nets split; setup read before the stage's own repairs; stopped (clock_slew.rst)
   * - ce2
     - 1
     - first route ECO pass, before routing
     - -11.6
     -
     - +8.0
     -
     -
     -
     - as ce1 with 57 ps on extraction and 50 ps on a split net's estimate: 15 drivers sized up and 5 nets split behind new buffers, worst clock pin 85.2 to 57.0 ps at SS; figures on estimates of the changed nets (clock_slew.rst)
   * - n4
     - 1
     - final database, sign-off
     - +0.8
     -
     - -0.78
     -
     -
     -
     - run n3's clone pulled to commit 5a63ef6 (27203a8 for the first pass, whose database was moved into place by hand), rebuilt from the first route ECO pass on: 5 splits and 15 resizes, 965 nets routed again, 0 violations; swaps -9.0 to +0.1 ps; second pass 2 resizes; final swaps -7.8 to +0.8 ps, SLVT 34.94%; ``make signoff`` SIGNOFF OPEN on port hold at FF (``smp_data[28]`` -0.78 ps, ``smp_first`` -0.16 ps) and the record (clock_slew.rst)
   * - n5
     - 1
     - final database, sign-off
     - +0.8
     -
     - +1.4
     -
     - 14,478
     - 121,294
     - run n4's build with the final stage run again at commit d3698d6 (hold swaps read as the sign-off reads the port constraints); ``make signoff``: every item passed but slack, which failed on a stale pending row, and ``signoff run --only slack`` at b9d15da passed 42 of 42; SLVT 34.9%; clock-pin slew within 56.9 ps at SS; clk spread 105.3 ps at SS, a miss of check-layout, from two leaf splits behind buffers (clock_slew.rst)
   * - n6
     - 1
     - final stage, failed its setup check
     - -9.5
     -
     - +7.3
     -
     -
     -
     - run n3's clone at commit e9078c3, rebuilt from the first route ECO pass on: leaf and tree splits onto copies of the driver; first pass 5 copies and 17 resizes, 643 nets routed again, 0 violations, then setup 0.0 ps and clk spread 60.6 ps at SS after the swaps; the second pass split two tree nets at 57.0 and 59.0 ps, spread 75.3 ps, setup -18.8 ps extracted and -9.5 ps after the last swaps (clock_slew.rst)
   * - n7
     - 1
     - final database, GDS, sign-off
     - +0.9
     -
     - +7.3
     -
     - 14,468
     - 121,224
     - the same clone at commit df6ac07 (nets that feed clock buffers held to 60 ps), rebuilt from the first route ECO pass on: first pass as in n6; second pass 2 resizes, 327 nets routed again, 0 violations; SLVT 33.96%; ``make signoff``: SIGNOFF FAIL, 27 passed, electrical failed (12 pins of one net at 320.6 to 326.9 ps against 320 ps at FF); every own check passes: clk spread 58.8 ps at SS, clock-pin slew 58.9 ps at SS; setup +0.9 ps at SS and hold +7.3 ps at FF in the sign-off (clock_slew.rst, signoff_n7.txt)
   * - n8
     - 1
     - second route ECO pass, stopped
     - +5.0
     -
     - +8.0
     -
     -
     -
     - run n3's clone at commit 71d1d73 (parasitics read for each corner and before the constraints, slew split at 304 ps), rebuilt from the threshold swaps after detailed routing on: first pass 13 nets split (4 onto copies of the driver, net37953 among them), 544 nets routed again, 0 violations; figures after the first pass's repair; stopped in the second pass, whose split found two one-load nets that the first pass had buffered at the load (electrical_slew.rst)
   * - n9
     - 1
     - final database, GDS, sign-off
     - +1.2
     -
     - +4.8
     -
     -
     - 121,184
     - the same clone at commit fa29636 (a weak driver's buffer beside the driver), rebuilt from the first route ECO pass on: first pass 13 nets split, 4 onto copies, 8 buffers beside the driver; second pass no signal net over 304 ps, 3 clock resizes, 363 nets routed again, 0 violations; final stage SLVT 33.92%, 0 slew, capacitance or fanout violations at FF and SS; ``make signoff``: SIGNOFF FAIL, 27 passed, electrical failed on its stale pending row alone, every own check passes (clk spread 58.7 ps, clock-pin slew 57.7 ps at SS); ``signoff run --only electrical`` at 5213297 passed 13 of 13 (electrical_slew.rst, signoff_n9.txt)
   * - n10
     - 1
     - sign-off of n9
     - +1.2
     -
     - +4.8
     -
     - 14,465
     - 121,184
     - ``make signoff`` in the same clone at commit 7fe91c5 (documents and the empty pending file after fa29636) on run n9's build; no flow stage ran again, the views were checked again; SIGNOFF PASS, 28 passed (not applicable: lock, frozen, antenna, rebuilt, levels, faults), every own check passes; hold +19.1 ps at SS, +14.3 ps at TT, +4.8 ps at FF; worst data slew 303.0 ps at SS and 290.6 ps at FF; clk spread 58.7 ps and clock-pin slew 57.7 ps at SS; IR VSS 9.65 mV at 1.0 times; 80.71 mW virus; about 70 min from the view checks to the verdict (signoff_n10.txt)
   * - n11
     - 1
     - final database, sign-off stopped
     - +0.6
     -
     - +6.3
     -
     -
     - 121,176
     - a clean clone of commit 20522ef beside the locked limits, with an empty build folder, ``make signoff THREADS=8``; synthesis, scan and both placement stages equal byte for byte to run n3's; the clock tree stage built the same buffers in another order, so its slew repair, which walks the database in order, resized other drivers (54.0 ps worst against run n3's 55.7 ps) and split no net; global routing -52.9 ps (TNS -9.19 ns); detailed routing 0 violations in 37 min at 39.9 GB; each route ECO pass left ``clkdelay_188_net`` over its 60 ps bound (69.2 ps and then 90.8 ps at SS on the extraction); final stage setup +0.6 ps at SS, hold +6.3 ps at FF; stopped during the sign-off when its session ended, so it gave no verdict
   * - n12
     - 1
     - final database, GDS, sign-off
     - +4.0
     -
     - +7.4
     -
     - 14,456
     - 121,093
     - a clean clone of commit e4c73de beside the locked limits, with an empty build folder, one ``make signoff THREADS=8`` (3 h 56 min to the final database); global routing -43.0 ps (TNS -4.62 ns); detailed routing 0 violations in 50 min at 39.8 GB; first route ECO pass 9 slew splits (3 onto copies), clock slew repair 5 splits and 7 resizes, none left over the bound, 0 violations; second pass from 0.0 ps, 1 slew split, no clock net over its bound; final stage setup +4.0 ps at SS, hold +7.4 ps at FF after 1 swap; SLVT 33.7%; GDS, views, own checks and sign-off 1 h 36 min more; ``make signoff``: SIGNOFF PASS, 29 passed (not applicable: frozen, antenna, rebuilt, levels, faults; the lock compared and passed), every own check passes; clk spread 64.0 ps and clock-pin slew 58.5 ps at SS; decision loop 510.4 ps; IR maps at 1.25 times: virus VDD 10.49 mV, VSS 11.93 mV (signoff_n12.txt)
   * - fn1
     - 1
     - function checks
     -
     -
     -
     -
     -
     -
     - the sign-off's function items at commit b2ca85c (bench with interleaved rounds whose contexts open from 3 down to 0 in the ``orders`` run) in the project's checkout beside the locked limits, as three ``signoff run --only`` runs side by side (lock, design and bench at -j 2 in 1,241 s; coverage at -j 4 in 1,305 s; mutants at -j 8 in 1,395 s): lock, design, bench, coverage and mutants pass; 100% of lines (1,140) and branches (463); mutants 28 of 30 and 17 of 20 in control logic, survivors 11, 19, 92, 96 and 97 as before. The fault that makes the early load guess the lowest open context (line 200 of ``lane_input_buffer.sv``, the clear of the open-block order taken when the context itself does not open a block) applied to a copy of the RTL under ``make bench-lane-checks LANE_CHECK_RTL=...``: ``orders`` fails at cycle 6587 (lane 0 context 3: completion-to-output latency 70 cycles, earlier blocks had 46) and the other 11 runs pass; the unchanged RTL passes all 12, with latencies of 46, 77, 108 and 139 cycles for contexts 3, 2, 1 and 0 in the reversed rounds

Layout pictures
---------------

``layout.png`` shows run n12's final database by design unit. It is written by
``make picture`` (``scripts/placement_dump.tcl`` and
``scripts/unit_picture.py``) from ``6_final.odb`` of run n12, in about 30 s.
Registers keep their RTL hierarchy after flat synthesis, so each register takes
the unit of its instance path and each macro that of its wrapper. The gates
(``_123456_``) and the buffers of timing repair (``place*``, ``rebuffer*``,
``wire*``) carry no unit in their names. They take the unit that most of their
neighbours have, in a walk over the nets that starts at the registers and
macros. The walk keeps off nets of more than 16 pins
(resets, enables and the scan enable) and leaves out the clock pins, and a
second pass over nets of up to 64 pins takes the cells that are left. Each
pixel is coloured by the unit that fills most of the cell area within about
1.2 um, paler where the cells are sparse. Clock buffers and clock gates (black)
and hold buffers (yellow) are drawn where they stand, and the M8 and M9 straps
as thin lines down their middles (VDD magenta, VSS black).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Unit
     - Cells
     - Registers under
   * - FIR
     - 24,263
     - ``u_datapath.u_fir``
   * - Derotator
     - 12,458
     - ``u_datapath.u_derotator``
   * - Slicer and DFE
     - 32,924
     - ``u_feedback``, ``u_error``, ``u_error_monitor``
   * - LMS and phase updates
     - 25,988
     - ``u_fir_update``, ``u_rotate_back``, ``g_sample``, ``fir_held``, ``g_angle``
   * - Context banks
     - 11,123
     - ``u_datapath.u_banks``
   * - Buffers and sequencer
     - 6,277
     - ``u_input``, ``u_output``, ``u_sequencer``, the macro wrappers, the
       datapath's stage tags
   * - APB and registers
     - 2,621
     - ``u_apb_bridge``, ``u_core_regs``, the reset synchronizers
   * - Transmit bus
     - 2,094
     - ``u_tx_stage``
   * - Clock tree and gates
     - 1,106
     - ``clkbuf*``, ``clkleaf*``, ``clkdelay*`` and every ICG, by name
   * - Hold buffers
     - 2,192
     - ``hold*``, by name
   * - Not reached by the walk
     - 47
     - cells on nets of more than 64 pins only

The 121,093 cells are those of run n12's final database. The fill and tap
cells (159,835) are grey, and the macro halos and channels without rows are white.

.. image:: layout.png
   :width: 700

The layout of run m2 is ``layout_gds.png`` (M2 to M7 and cell outlines,
streamed GDS), with a 12 x 8 um detail in ``layout_detail.png``. Both are
written by ``make picture-gds`` from the GDS.

.. image:: layout_gds.png
   :width: 600

The placement picture of run p2 is ``placement.png`` (cell density from white
to dark blue, SRAMs in orange, north at the top). Hold in run p2 is with ideal
clocks, before any hold repair.

.. image:: placement.png
   :width: 600
