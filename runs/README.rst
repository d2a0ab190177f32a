CUESTA-JTA runs
===============

Each run that decided something has a record in this folder. Figures are at the slow corner
(1.08 V, 125 C) unless a column says otherwise. WNS and TNS are setup slack on core_clk in ns.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 10 10 10 10 8 14

   * - Run
     - What
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - MULTIPLIERS = 48
     - synthesis
     -
     -
     -
     -
     -
     - 39,677 cells
   * - r02
     - MULTIPLIERS = 24
     - synthesis
     -
     -
     -
     -
     -
     - 34,971 cells
   * - r04
     - MULTIPLIERS = 24, registered solver commit, prefix increment
     - placement (3_place)
     - -0.111 (mode B), +0.146 (mode A)
     - -1.175 (mode B), 0 (mode A)
     - +0.004
     -
     -
     - 1,362,965 (54%)
   * - r05
     - sign-off function checks
     - RTL
     -
     -
     -
     -
     -
     -
   * - r06
     - first clock tree, latency padding off, mux at the sinks' centroid
     - global route (stopped)
     - -0.07 (flow SDC, after the tree)
     -
     - -0.44
     - 54 gcells after 90 iterations
     -
     - 58.8% after the tree
   * - r07
     - NAND clock mux, Metal3 derated by 0.35
     - global route (stopped)
     - -0.19 (flow SDC, after the tree)
     -
     - -0.48
     - 21 gcells after 30 iterations
     -
     -
   * - r08
     - bank channels 110 um
     - global route (stopped in its repair)
     - 0.000 after the tree; -1.248 at global route
     -
     - +0.050 after the tree
     - none
     -
     -
   * - r09
     - bank increments ahead of the select (commit c607dc2)
     - GDS
     - +0.26 routed (flow SDC, extracted)
     -
     - -0.38 routed (flow SDC, extracted)
     - none
     - 0 router violations
     - 787,190 cells (60.2%)
   * - r10
     - solver half-flag copies, buffer chains removed
     - routed (not signed off)
     - -0.008 after the tree; -0.430 at global route
     -
     - +0.050 after the tree
     - none
     -
     -
   * - r11
     - sign-off of r09
     - sign-off
     - -3.022 (mode_a), -3.279 (mode_b), slow corner
     - -217.3 (mode_a), -345.2 (mode_b)
     - +0.015 (fast corner)
     -
     - LVS clean; one antenna net; DRC unfinished
     - 791,964 (60.4%)
   * - r12
     - own checks on r09
     - own checks
     - core_clk skew 0.627, insertion 2.780 / 2.870
     -
     -
     -
     -
     -
   * - r13
     - banks kept apart, correlated estimates, timing-driven placement
     - global route (stopped)
     - -0.36 after the tree; -2.59 at global route (scratch)
     -
     - +0.10 after the tree
     - none
     -
     - 38,780 cells
   * - r14
     - ABC speed script, clocks on Metal4 and Metal5
     - GDS; sign-off timing only
     - -0.505 (mode_b), -0.248 (mode_a)
     -
     - -0.089 (shift, fast)
     - none
     - 0 router violations
     - 34,173 cells
   * - r15
     - every scan flop strength stitched
     - GDS
     - +0.009 at global route (flow)
     -
     - -1.256 at global route (shift)
     - none
     - 0 router violations, 0 antenna nets
     - 782,661 (58.6%)
   * - r16
     - ``make signoff`` on r15
     - sign-off and own checks
     - +0.165 (mode_b); mode_a -1.996 on one scan link
     -
     - -0.127 (slow), -0.116 (fast), -1.248 (shift)
     -
     - DRC and LVS clean
     - 786,880
   * - r17
     - sign-off of r15 again, SDC and pending rows fixed
     - sign-off (OPEN)
     - +0.422 (mode_a), +0.165 (mode_b)
     - 0
     - -0.127 (slow), -0.116 (fast), -1.248 (shift)
     -
     - DRC 0 (main decks), LVS clean, no antenna net
     - 786,880 (58.8%)
   * - r18
     - switching check on r15
     - own check (PASS)
     - 24 switches, 2048 counters equal
     -
     -
     -
     -
     -
   * - r19
     - frozen outline, clock mux control on scan_clk, SRAM pin buffers, scan_en tree, SRAM clocks on leaves
     - GDS
     - -0.173 at global route (1 endpoint)
     -
     - +0.10 after the tree (margin 0.1)
     - none
     - 0 router violations
     - 52.33% at the start
   * - r20
     - function sign-off of the mutant work
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - r21
     - sign-off and own checks of r19
     - sign-off (FAIL, record)
     - -0.088 (mode_b)
     -
     - -0.092 (slow), -0.184 (fast), -0.340 (shift)
     -
     - DRC 0, LVS clean
     - 803,425 (57.7%)
   * - r22, r23
     - first ECO on r19 and its sign-off
     - sign-off (FAIL)
     - -0.093 (mode_b)
     -
     - met in every mode and corner
     -
     - 9,779 minimum area markers in the routing check, 1 DRC marker
     -
   * - r24
     - ECO on r19, final database
     - GDS
     - -0.089 (flow constraints)
     -
     - -0.009 (fast)
     -
     - 0 router violations
     -
   * - r25, r26
     - sign-off, own checks and views of r24; r26 with ``--record``
     - sign-off (OPEN in r26)
     - +0.167 (mode_a), -0.089 (mode_b)
     -
     - met except -0.009 (shift, fast)
     -
     - DRC 0, LVS clean, 2 antenna nets
     - 57.8%
   * - r27
     - ECO clock round on r19, first form (moves from load centres, depth 3 and below)
     - clock round routed and extracted
     - +0.116 (flow constraints, before repair)
     - 0
     - -0.397 (fast, before repair)
     -
     - 0 router violations
     - core_clk skew 0.757 ns
   * - r28
     - ECO clock round, moves of level 4 and 7 buffers with no load within 200 um; repair round tried twice
     - ECO routed
     - +0.172 (flow constraints)
     - 0
     - -0.040 (fast, one scan input)
     -
     - 0 router violations, 7 capacitance pins (name look-up fault)
     - core_clk skew 0.630 ns
   * - r29
     - ECO clock round, as r28 with branch-hung registers moved onto leaves
     - clock round routed and extracted
     - +0.092 (flow constraints, before repair)
     - 0
     - -0.279 (fast, before repair)
     -
     - 0 router violations
     - core_clk skew 0.523 ns
   * - r30
     - ``make signoff`` in a clean clone (flow at 5ddfa5d, ECO at 3dd3ffb); sign-off and own checks
     - sign-off (every check of the design passed; FAIL on the stale pending rows and record)
     - +0.341 (mode_a), +0.085 (mode_b)
     - 0
     - +0.050 (fast)
     -
     - DRC 0, LVS clean, antenna 0
     - 57.8%
   * - r31
     - whole sign-off of r30's files with the pending list emptied, ``--record``
     - sign-off, SIGNOFF PASS
     - +0.341 (mode_a), +0.085 (mode_b)
     - 0
     - +0.050 (fast)
     -
     - DRC 0, LVS clean, antenna 0
     - 57.8%
   * - r32
     - release 1.0 (commit 9e3b152): ``make signoff``, ``make views``, ``signoff run --release`` in r30's clone
     - sign-off and --release, SIGNOFF PASS both; own checks 6 of 6; views within 5.7 ps
     - +0.341 (mode_a), +0.085 (mode_b)
     - 0
     - +0.050 (fast)
     -
     - DRC 0, LVS clean, antenna 0
     - 57.8%
   * - r33
     - release 1.1, the saturation flag ECO on r30's database: ``make eco-saturation``, ``signoff run
       signoff/cuesta_jta_saturation.toml --record``, ``make own-checks-saturation`` (a first attempt on a stale
       database is discarded; the second failed electrical on port buffers)
     - sign-off, SIGNOFF PASS (30 passed); 210 cells added, 0 moved or removed, 801 nets rerouted
     - +0.336 (mode_a), +0.079 (mode_b)
     - 0
     - +0.049 (fast)
     -
     - DRC 0, LVS clean, antenna 0
     - 57.8%
   * - r34
     - release run of 1.1 (commit 8c547cd): ``make signoff`` in a fresh clone, release 1.0 and the ECO from
       nothing, then ``signoff run signoff/cuesta_jta_saturation.toml --release``
     - sign-off of both, SIGNOFF PASS (30 and 31 passed) and --release PASS; own checks 6 of 6 on each; figures
       equal to r30's and r33's
     - +0.336 (mode_a), +0.079 (mode_b)
     - 0
     - +0.049 (fast)
     -
     - DRC 0, LVS clean, antenna 0
     - 57.8%
   * - r35
     - mutant draws with seeds 2 and 3 on release 1.1's configuration, and a read-back check in ``+test=ahb``
     - mutants, both draws passing; one survivor caught by the new check, nine answered with reasons
     -
     -
     -
     -
     -
     -
   * - r36
     - clock gate census of the first gated synthesis (``power/census/run.sh``): every gate's enabled share over
       the workload, release 1.1's power split, the estimate of the savings
     - census, CENSUS PASS
     -
     -
     -
     -
     -
     - 26,945 cells, 45 gates
   * - r37
     - release 1.2: gates as synthesis makes them, stock tree
     - tree; flow stopped by its area check (50.69% predicted), renamed registers, 50 lockup latches
     - -1.617 (hclk, placement)
     -
     -
     -
     -
     - 50.89% at the start
   * - r38
     - release 1.2: gating in each module, banks skipped, gate copies at the leaves (trials of leaf buffer and
       copy size), variant gated2
     - global route, no overflow
     - -0.04 (after the tree)
     -
     - +0.09
     - 0
     -
     - 27,361 cells, 51.05% at the start
   * - r39
     - gated2 routed, sign-off before and after release 1.0's repair round; the clock round tried and dropped
     - sign-off FAIL, 28 passed (clocks, electrical, record); 64.78 mW, clock 16.60 mW; core_clk skew 0.771 ns,
       insertion 2.947 ns (B)
     - +0.386 (mode_b)
     - 0
     - +0.041 (fast)
     - 0
     - 0
     - 56.2% routed
   * - r40
     - the committed scripts' gated layout from synthesis, trees with six and eight registers a copy
     - global route, overflow 101 and 91 in the bank channels' mouths
     -
     -
     -
     - 101
     -
     - 27,559 cells, 51.04% at the start
   * - r41
     - gated2's placement again, sg13g2_buf_8 leaves, clock nets split after the tree
     - routed; core_clk skew 0.736 ns, insertion 2.856 ns (B), before any ECO
     -
     -
     -
     - 0
     -
     -
   * - r42
     - release 1.2's tree planned: probes of the builder's options, trials pA to pD, x1 to x3; x2 is the
       committed settings (ports feed the clock mux, two clustering levels, the lowest three levels planned
       round the SRAM rows, fe_clk gated at its leaves, four registers a copy), x3 the same with fe_clk's gates
       whole and hung two levels higher
     - x2 routed: core_clk skew 0.572 ns, insertion 2.653 ns (B); sign-off clocks pass; 71.28 mW, clock
       22.30 mW
     -
     -
     -
     - x1 48, x2 0 (Metal3 and Metal5 derated less)
     - 0
     - 4 threads a stage
   * - r43
     - release run of commit 0ee5583: make signoff from nothing in a fresh clone, and --release
     - sign-off FAIL, 27 passed (power goals 71.25 and 22.26 mW; two stale pending rows; record); own checks fail
       utilization and switching (bins 56 to 63 X); core_clk skew 0.541 ns, insertion 2.622 ns (B)
     - +0.092 (mode_b)
     - 0
     - +0.049 (fast)
     - 0
     - 0
     - 56.9% routed
   * - r44
     - trial x3's routed database through the gated ECO with the late clock round (clkbuf_2_1_0_core_clk moved
       onto its loads) and the repair round; sign-off of the record's checks with --record; the switching bench's
       start values traced and tried on r43's netlist
     - routed, ECO; sign-off checks run all pass, goals met (67.21 mW, clock 18.93 mW); core_clk skew 0.582 ns,
       insertion 2.669 ns (B); switching with delays 0 of 2048 differ
     - +0.405 (mode_b)
     - 0
     - +0.048 (fast)
     - 0
     - 0
     - 56.4% routed
   * - r45
     - release run of commit 45297d3 (records of 05c8e16 brought in before sign-off): make signoff from nothing in
       a fresh clone, and --release
     - SIGNOFF PASS, 31 passed, and --release PASS; 67.21 mW, clock 18.93 mW; own checks fail utilization (listed)
       and commit 45297d3's switching bench (X); core_clk skew 0.582 ns, insertion 2.669 ns (B); netlist and DEF
       equal r44's
     - +0.405 (mode_b)
     - 0
     - +0.048 (fast)
     - 0
     - 0
     - 56.4% routed
   * - r46
     - release 1.3 trial: 798 spare cells in 19 clusters after global placement, release 1.2's tree and ECO
       settings (tie nets renamed before the final report)
     - routed, ECO; sign-off 30 passed, record failed (no row); core_clk skew 0.615 ns, over the limit
     - +0.349
     - 0
     - +0.035 (fast)
     - 0
     - 0
     -
   * - r47
     - r46's placement with release 1.3's tree: row plan on every level, root beside the mux, ref_clk feed
     - routed; ECO stopped in the repair round; skew 0.644 ns, insertion 2.379 ns (B) before the ECO
     -
     -
     -
     - 0
     - 0
     -
   * - r48
     - r47's routed database through release 1.3's ECO: early-sink stage in the clock round, repair, hold round
     - routed, ECO: skew 0.405 ns, insertion 2.257 ns (B), hold +0.054 ns (fast, every mode); sign-off not run
     -
     -
     - +0.054 (fast)
     - 0
     -
     -
   * - r49
     - release run of commit 7213408: make signoff NUM_CORES=8 in a fresh clone, releases 1.0 to 1.3 built from
       nothing side by side, 1.2 and 1.3 judged with sign-off, --release and every own check (r49_release_1_2_1_3)
     - release 1.2: DEF equal r45's, SIGNOFF PASS, --release PASS, utilization listed; release 1.3: SIGNOFF PASS
       31 passed, 67.41 mW, clock 19.05 mW, skew 0.401 ns, insertion 2.257 ns (B), spare_cells PASS
     - +0.497 (mode_b)
     - 0
     - +0.037 (fast)
     - 0
     - 0
     - 56.9% routed
   * - r50
     - metal-only change on r48's routed database (``make metal-eco``): a spare delay cell spliced in front of
       ``u_ahb.ahb_hrdata[28]`` as a hold fix, the touched nets rerouted; base layers compared (r50_metal_only_change)
     - routed, 0 violations, 331,156 cells before and after, every base layer equal; skew and insertion unchanged
     - +0.165 (the changed endpoint)
     -
     - +0.033 (fast, mode A, flow's extraction)
     - 0
     -
     -
   * - r51
     - release 1.4 trial: the change built on r49's database (commit 5045faf), sign-off, own checks
       (r51_r52_release_1_4_trials)
     - SIGNOFF FAIL: routing, drc and lvs (held wires lacked the router's patches), bench (scan_clk period), record;
       goals 12 of 12, 43 nets rerouted; spare_cells failed (LOCKED read back FIRM)
     - +0.497 (mode_b)
     - 0
     - +0.037 (fast)
     - 0
     - 5
     - 56.9% routed
   * - r52
     - release 1.4 trial: the change as built at a22278c on r49's database, sign-off with --record, --release,
       own checks, change paths (r51_r52_release_1_4_trials)
     - SIGNOFF PASS 30 passed, frozen 9 of 9, 43 nets rerouted, 15 spares, 67.42 mW; wire_hold and the floorplan
       check listed
     - +0.497 (mode_b)
     - 0
     - +0.037 (fast)
     - 0
     - 0
     - 56.9% routed
   * - r53
     - r52's database judged again by ``make signoff-run-1.4``, its two sign-off runs side by side (commit f2c2e40)
     - SIGNOFF PASS 31 passed in both, record judged, 28 minutes
     - +0.497 (mode_b)
     - 0
     - +0.037 (fast)
     - 0
     - 0
     - 56.9% routed
   * - r54
     - release 1.3 built from nothing: make signoff-build-1.3 NUM_CORES=8 in a fresh clone of commit 5045faf
     - final DEF equal to r49's byte for byte (tests/release_base PASS), 4 h 31 min
     -
     -
     -
     -
     -
     -
   * - r55
     - release run of release 1.4: make signoff NUM_CORES=8 in a fresh clone of commit f3bbda8, release 1.3 and the
       change built from nothing, release 1.4 judged with sign-off, --release and every own check (r55_release_1_4)
     - SIGNOFF PASS 31 passed in both; release 1.3's DEF equal to r49's and release 1.4's to r52's by SHA-256;
       wire_hold and the floorplan check listed; make signoff exit 0 after 4 h 45 min
     - +0.497 (mode_b)
     - 0
     - +0.037 (fast)
     - 0
     - 0
     - 56.8% routed
   * - r56
     - release 1.5, the mends on release 1.4: releases 1.3 and 1.4 rebuilt in the work tree, the change built twice
       (spare tie-high constants, then spare inverters) and judged with the steps of make signoff (r56_release_1_5)
     - releases 1.3 and 1.4 equal to r49's and r52's by SHA-256; first build failed the goal cells_added (3); final
       build SIGNOFF PASS 31 passed in both, 46 nets rerouted; wire_hold (5 nets) and the floorplan check listed
     - +0.480 (mode_b)
     - 0
     - +0.037 (fast)
     - 0
     - 0
     - 56.9% routed
   * - r57
     - release run of release 1.5: make signoff NUM_CORES=8 in a fresh clone of commit c5c3d1c, releases 1.3, 1.4
       and 1.5 built from nothing, release 1.5 judged with sign-off, --release and every own check (run record r57)
     - SIGNOFF PASS 30 passed in both, lock not applicable in the clone (31 passed in both when made again with the
       lock folder beside it); final DEFs of
       releases 1.3, 1.4 and 1.5 equal to r49's, r55's and r56's by SHA-256; wire_hold and the floorplan check
       listed; make signoff exit 0 after 5 h 15 min
     - +0.480 (mode_b)
     - 0
     - +0.037 (fast)
     - 0
     - 0
     - 56.9% routed
