# CUESTA-JTA

CUESTA-JTA is the FEC jitter-tolerance analyzer of a PAM4 error-detector ASIC. It decodes every RS(544,514) or
RS(528,514) codeword of the lane under test, counts corrected symbols, uncorrectable codewords and error bursts
for each of 64 phases of the injected jitter tone in eight two-port 256x32 SRAMs, and carries the pattern
generator's 257-bit bus across the die with a fixed two-cycle latency. It is one flat block in IHP SG13G2 at
137.5 MHz, with an AHB-Lite slave for its registers and bins.

![Routed layout after the ECO, run r30](doc/layout_routed.png)

**Release 1.0: SIGNOFF PASS** (run r31), with every own check passing (run r30), in modes A and B and in shift
at every corner, on one routed database in the frozen outline. The database is run r30's: the flow from
synthesis (built in a clean clone of commit 5ddfa5d; its extraction equals r19's) followed by the two-round ECO
stage of commit 3dd3ffb. r30's whole sign-off on it failed only on five pending rows that had nothing left under
them; with the pending list emptied, r31 ran it again with `--record`: SIGNOFF PASS, 28 passed, and lock, frozen,
rebuilt, levels, faults and record not applicable. The release run, r32, is `make signoff`, `make views` and
`signoff run --release` from the release commit 9e3b152 in the same clone: SIGNOFF PASS in both sign-off runs,
own checks 6 of 6, views within 5.7 ps of flat timing, and every figure equal to r30's. Release 1.1's release
run, r34, built release 1.0 again from nothing in a fresh clone of commit 8c547cd: SIGNOFF PASS with 30 passed
(lock judged), own checks 6 of 6, and 121 of the 122 figures of its report equal to r30's (the RTL simulation's
run time differs). Records are in [runs/](runs/README.rst) (r27 to r29 for the ECO's clock round, r30 to r32 for
the release, r34 for the rebuild).

**Release 1.1: STATUS.SATURATED** (see the interface document), an ECO on the routed release 1.0 database, is
released at commit 8c547cd. Its release run, r34, is `make signoff` in a fresh clone of that commit, which built
release 1.0 and then the ECO from nothing: SIGNOFF PASS for `cuesta_jta` (30 passed) and for
`cuesta_jta_saturation` (31 passed), the own checks 6 of 6 on each database, and then `signoff run
signoff/cuesta_jta_saturation.toml --release`: SIGNOFF PASS, 31 passed. The frozen check found no start cell
moved or removed (210 cells added, 801 nets rerouted), and every figure but the RTL simulation's run time
equals r33's, the first build of the ECO
on r30's database. Its sources are patches in [eco/saturation](eco/saturation) that make applies to a copy, the
ECO is a script on the released database (`make eco-saturation`), and `signoff/cuesta_jta_saturation.toml` judges
it with the same limits, a `[frozen]` table on the released database and the ECO's own goals. The change and its
runs are recorded in [runs/r33_saturation_eco.rst](runs/r33_saturation_eco.rst) and
[runs/r34_release_1_1.rst](runs/r34_release_1_1.rst); the picture shows its cells
(blue in the banks, red in the bin engine, green at the AHB slave, purple clock and reset buffers, orange repair
cells; grey lines join each cell to the cells it connects to).

![Cells of the release 1.1 ECO over the SRAMs, run r33](doc/eco_region.png)

**Release 1.2: clock gates, SIGNOFF PASS** (run r45), within both power goals. Release 1.2 is release 1.1's function with
37 clock gates from synthesis over 2,188 of its 4,859 registers, laid out again from synthesis in release 1.1's
outline and pins (see the specification, Release 1.2 clock gates). `make signoff` builds and judges release 1.2;
`make signoff-1.1` and `make signoff-1.0` build and judge the earlier releases (see below). core_clk's 18 gates
are copied to the tree's leaves (367 copies, four registers a copy), fe_clk's 16 stay whole and hang two levels
higher in its tree, and hclk's 3 keep trees of their own. The tree is planned before routing, and an ECO clock
round moves the one tree buffer that the builder left off the way to its loads above the latest sinks (r44).
Run r45 is `make signoff` in a fresh clone of commit 45297d3, built from nothing, with the records of commit
05c8e16 (release 1.2's rows of `runs/signoff.csv` and the pending list, written by r44) brought into the clone
before sign-off. Sign-off of release 1.2: **SIGNOFF PASS**, 31 passed, with the lock
judged, both power goals met (67.21 mW over the workload against 70, 18.93 mW of clock network against 20;
release 1.1: 81.43 and 28.34) and the record equal to r44's; `signoff run signoff/cuesta_jta_gated.toml
--release`, started beside it: **SIGNOFF PASS**, 31 passed. The build rebuilt releases 1.0 and 1.1 exactly (final
DEFs equal r43's line for line) and release 1.2 exactly as r44 had built it. The own checks passed core_clk skew
(0.582 ns) and insertion (2.486 ns from fe_clk, 2.669 ns from ref_clk), the clock gates, the scan shift, the
four-state run and the SRAM timing, and failed the starting utilization (51.04%, outline kept, listed). The
switching simulation of commit 45297d3 failed on bins 56 to 63 read as X, four-state pessimism in a register
without a reset (run r44); the bench of commit a07fbdb, which starts such registers from 0 as the RTL run does,
passes on r45's database: 24 switches under traffic, shortest core_clk pulses 3.676 ns high and 3.596 ns low,
0 of 2048 counters differ. Release 1.2 was first released at commit 05c8e16 with r45's database. r49, the release run
of commit 7213408, built it again from nothing beside release 1.3 and judged it in one `make signoff`: final DEF
equal to r45's line for line, SIGNOFF PASS (31 passed, record judged against r44's rows), `--release` SIGNOFF PASS,
and every own check passing but the listed utilization (51.04%, OPEN), the switching simulation from zero start
values and from seeds 11 and 12 included (0 of 2048 counters differ in each). **Release 1.2's release commit is
7213408**, the commit that last built it. Records in [runs/r36](runs/r36_clock_gate_census.rst) (census), [runs/r37 to
r41](runs/r37_r40_release_1_2.rst), [runs/r42 and r43](runs/r42_r43_release_1_2_tree.rst) and [runs/r44 and
r45](runs/r44_r45_release_1_2_goals.rst) and [runs/r49](runs/r49_release_1_2_1_3.rst).

![Core clock tree of release 1.2, run r45, clock gates in purple](doc/clock_tree_gated_r45.png)

**Release 1.3: spare cells, SIGNOFF PASS** (run r49), released at commit 7213408. Release 1.3 lays out release 1.2's
function again with 798 spare cells in 19 clusters (42 each: NAND2, NOR2, inverters, AND-OR and OR-AND cells, XOR,
XNOR, MUX2, buffers of two strengths, hold delay cells, scan flops with reset and a tie-high), in release 1.2's
outline and pins, so that a later fix can be made in the metal layers alone (see the specification, Release 1.3
spare cells). Spares are inserted after global placement at the k-means centres of each unit's cells, their inputs
tied by tie cells of their own cluster, LOCKED and do-not-touch, and `tests/spare_cells` checks them on the routed
database. The spares moved the placement enough that release 1.2's tree settings gave 0.615 ns of core_clk skew
(r46), over the limit, so release 1.3 plans the tree round the SRAM rows on every level, puts the root beside the
core clock mux, feeds ref_clk's own tree from a buffer beside its port, gives the earliest sinks a buffer stage in
the ECO clock round and adds a hold round at 0.08 ns (r47, r48). `make spares-eco` runs it all from synthesis, and
`make signoff-1.3` builds and judges it.

r49 is `make signoff NUM_CORES=8` in a fresh clone of commit 7213408, with nothing built and no record brought in.
It built releases 1.0, 1.1, 1.2 and 1.3 side by side from nothing (release 1.3 in 4 h 27 min, the longest) and
judged releases 1.2 and 1.3. Release 1.3: **SIGNOFF PASS**, 31 passed (lock judged, frozen against release 1.2's
database 4 of 4, record within its bounds of r46's rows), `--release` **SIGNOFF PASS** (31 passed), power 67.41 mW and clock
network 19.05 mW against the goals of 70 and 20, setup +0.497 ns, hold +0.037 ns at the fast corner. The own checks
passed, `spare_cells` included: core_clk skew 0.401 ns (aim 0.55), insertion 2.254 ns from fe_clk and 2.257 ns from
ref_clk (aim 2.65), utilization 51.58% at the start with the spares counted, scan shift 3 of 3, the switching
simulation from zero and from seeds 11 and 12 (0 of 2048 counters differ in each, shortest core_clk pulses 3.676 ns
high and 3.596 ns low). The hold aim of 50 ps is missed (+0.037 ns, against +0.048 ns in release 1.2), and the
release goes on at the requirements' limit of no negative slack (see Open items). `make metal-eco` showed a
metal-only change on the trial r48 (r50): a spare delay cell spliced in as a hold fix, routed with 0 violations,
every base layer equal. Records in [runs/r46 to r48](runs/r46_r48_release_1_3_spares.rst),
[runs/r49](runs/r49_release_1_2_1_3.rst) and [runs/r50](runs/r50_metal_only_change.rst).

![Routed layout of release 1.3, run r49, spare clusters marked](doc/layout_routed_spares_r49.png)

## Targets and results

Timing figures are at the slow corner (1.08 V, 125 C) unless marked.

| Target | Specification | Release 1.0 | Run | Release 1.1 | Run |
|---|---|---|---|---|---|
| Throughput, RS(544,514) | 136 cycles a codeword | 135.9 (bench) | r30, r34 | 135.9 (bench) | r33, r34 |
| Throughput, RS(528,514) | 132 cycles a codeword | 132.0 (bench) | r30, r34 | 132.0 (bench) | r33, r34 |
| Latency to the bins, polled | 265 cycles | 231 (bench) | r30, r34 | 231 (bench) | r33, r34 |
| Size | about 30,000 cells | 34,060 cells in the synthesized netlist, 27,402 without buffers and ties, 4,835 registers | r30, r34 | 34,370 cells in the merged netlist; the ECO added 210 cells | r33, r34 |
| Setup, every mode and corner | no negative slack | +0.341 ns (mode_a), +0.085 ns (mode_b), +17.095 ns (shift) | r30, r34 | +0.336 ns (mode_a), +0.079 ns (mode_b), +17.084 ns (shift) | r33, r34 |
| Hold, every mode and corner | no negative slack | +0.157 (slow), +0.144 (typical), +0.050 ns (fast), worst over the three modes | r30, r34 | +0.213 (slow), +0.136 (typical), +0.049 ns (fast), worst over the three modes | r33, r34 |
| Skew, core_clk and ref_clk | 0.6 ns | core_clk 0.530 ns (slow) and 0.407 ns (fast) in every mode; ref_clk 0.185 ns (extracted) | r30, r34 | core_clk 0.529 ns (slow) and 0.419 ns (fast) in modes A and B; ref_clk 0.185 ns (extracted) | r33, r34 |
| Insertion delay from either source pin | 2.7 ns | core_clk 2.502 ns from fe_clk (mode_a), 2.619 ns from ref_clk (mode_b) | r30, r34 | core_clk 2.501 ns from fe_clk (mode_a), 2.623 ns from ref_clk (mode_b) | r33, r34 |
| Static IR drop | 3% per rail | 0.17% (2.0 mV) at 81.0 mW | r30, r34 | 0.17% (2.0 mV) at 81.4 mW | r33, r34 |
| Utilization at the start | 52% | 52.33% in the floorplan database (52.11% predicted); 57.8% routed | r19, r30, r34 | the same floorplan; 57.9% routed | r33, r34 |
| Outline | 1.6:1, long side west-east; die area goal 2,780,000 to 2,820,000 um2 | die 2116.80 x 1323.00 um (2,800,526 um2), core 2096.64 x 1300.32 um | r30, r34 | unchanged (frozen check: outline, ports, pins and pin order unchanged) | r33, r34 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no signal wire above Metal5; clock nets on Metal4 and Metal5 in global routing | r30, r34 | no signal wire above Metal5 | r33, r34 |
| ECO: cells added, moved, removed; nets rerouted | at most 340, 0, 0 and 1,200 (twice the estimate) | | | 210, 0, 0 and 801 (estimate 170 cells and 600 nets) | r33, r34 |

### Releases 1.1 and 1.2

Release 1.2's figures are r45's, the release run (sign-off and own checks on the database after the closure ECO),
unless marked. r45's routed netlist and DEF equal r44's line for line, so r44's figures are r45's too.

| Target | Specification or goal | Release 1.1 | Run | Release 1.2 | Run |
|---|---|---|---|---|---|
| Throughput, RS(544,514) and RS(528,514) | 136 and 132 cycles a codeword | 135.9 and 132.0 (bench) | r33, r34 | 135.9 and 132.0 (bench) | r45 |
| Latency to the bins, polled | 265 cycles | 231 (bench) | r33, r34 | 231 (bench) | r45 |
| Size | about 30,000 cells | 34,370 cells | r33, r34 | 27,551 cells synthesized, 24,537 logic cells; 42,156 placed with the tree, taps, fillers aside | r45 |
| Clock gates | | none | | 37 from synthesis over 2,188 registers: core_clk's 18 copied to the leaves as 367 gates over 1,331 registers (four a copy), fe_clk's 16 whole over 768, hclk's 3 whole over 89; 386 gate cells | r45 |
| Clock tree | | builder's tree, clock round after routing | r30 | ports feed the clock mux through a buffer each; two clustering levels; lowest three levels planned round the SRAM rows (10 loads moved, 14 buffers copied); fe_clk's gates hung two levels up (2 feeding buffers); core_clk eight buffer levels, a gate copy standing in for the last; ECO clock round moved one level 2 buffer | r44, r45 |
| Power, workload stream, mode A | at most 70.0 mW | 81.43 mW | r34 | 67.21 mW (r43, fe_clk's gates copied to the leaves: 71.25) | r45 |
| Clock network power | at most 20.0 mW | 28.34 mW | r34 | 18.93 mW (r43: 22.26) | r45 |
| Sequential, combinational, macro power | | 35.68, 16.30, 1.11 mW | r34 | 31.45, 15.72, 1.11 mW | r45 |
| Setup, slow corner | no negative slack | +0.336 (A), +0.079 (B), +17.084 ns (shift) | r33, r34 | +0.662 (A), +0.405 (B), +16.831 ns (shift) | r45 |
| Hold, worst mode | no negative slack | +0.213 (slow), +0.136 (typical), +0.049 ns (fast) | r33, r34 | +0.183 (slow), +0.135 (typical), +0.048 ns (fast) | r45 |
| Skew, core_clk | 0.6 ns | 0.529 (slow), 0.419 ns (fast) | r33, r34 | 0.582 (slow), 0.450 ns (fast) | r45 |
| Insertion delay from either source pin | 2.7 ns | 2.501 (A), 2.623 ns (B) | r33, r34 | 2.486 (A), 2.669 ns (B) (trial x3 before the clock round: 2.520, 2.706) | r45 |
| Skew, ref_clk | 0.6 ns | 0.185 ns | r33, r34 | 0.148 ns | r45 |
| fe_clk port registers from the mean arrival | 0.5 ns (sign-off) | within | r34 | 0.250 ns | r45 |
| Clock slew at the typical corner | 150 ps (sign-off) | within | r34 | 129.1 ps | r45 |
| Static IR drop | 3% per rail | 0.17% | r33, r34 | 0.16% (1.97 mV) | r45 |
| Utilization at the start | 52% within 0.5 point | 52.33% | r19, r34 | 51.04%, fails (outline kept) | r45 |
| Outline, ports, pins, pin order | release 1.1's | | | unchanged (frozen check, 4 of 4) | r45 |
| Requirement 6, switching simulation | no pulse under 3.3 ns, bins equal | 3.666 / 3.606 ns, 0 of 2048 differ | r33, r34 | 3.676 / 3.596 ns, 0 of 2048 differ with the bench of commit a07fbdb (the bench of 45297d3: 256 read X, four-state pessimism, run r44) | r45 |
| Scan shift, four-state, SRAM timing, clock gates (own) | pass | pass | r34 | pass (chains of 607 and 608, 5 lockup latches; 386 gates) | r45 |
| Sign-off | SIGNOFF PASS | PASS, 31 passed | r34 | PASS, 31 passed; --release PASS | r45 |

### Releases 1.2 and 1.3

Both columns are r49's, the release run of commit 7213408, which built both from nothing (release 1.2's database
equals r45's line for line), unless marked. The aims of release 1.3 are stricter than the specification so that a
metal-only change keeps room (specification, A metal-only change).

| Target | Specification or aim | Release 1.2 | Run | Release 1.3 | Run |
|---|---|---|---|---|---|
| Throughput, RS(544,514) and RS(528,514) | 136 and 132 cycles a codeword | 135.9 and 132.0 (bench) | r45, r49 | 135.9 and 132.0 (bench) | r49 |
| Latency to the bins, polled | 265 cycles | 231 (bench) | r45, r49 | 231 (bench) | r49 |
| Size | about 30,000 cells | 27,551 synthesized, 42,156 placed | r45, r49 | 27,551 synthesized, 43,162 placed (spares and ties included) | r49 |
| Spare cells | room for about two changes the size of release 1.1's (210 cells, 27 flops) | none | | 798 in 19 clusters of 42 (76 flops, 76 buffers, 57 delay cells), 266 tie cells; within 500 um of each group 126 (fifo) to 405 (solver) spares | r49 |
| Farthest logic cell from a spare of each type | reported | | | 474 to 510 um (Manhattan) | r49 |
| Skew, core_clk, every mode | 0.6 ns; aim 0.55 ns | 0.582 (slow), 0.450 ns (fast) | r45, r49 | 0.401 (slow), 0.236 ns (fast) | r49 |
| Insertion delay from either source pin | 2.7 ns; aim 2.65 ns | 2.486 (fe_clk, A), 2.669 ns (ref_clk, B) | r45, r49 | 2.254 (fe_clk, A), 2.257 ns (ref_clk, B); 2.445 ns from scan_clk in shift | r49 |
| Skew, ref_clk | 0.6 ns | 0.148 ns | r45, r49 | 0.140 ns | r49 |
| Hold, fast corner, worst mode | no negative slack; aim 50 ps | +0.048 ns | r45, r49 | +0.037 ns, aim missed (bank 4 SRAM `B_DIN[8]`) | r49 |
| Setup, slow corner | no negative slack | +0.662 (A), +0.405 (B), +16.831 ns (shift) | r45, r49 | +0.582 (A), +0.497 (B), +17.253 ns (shift) | r49 |
| Power, workload stream, mode A | at most 70.0 mW | 67.21 mW | r45, r49 | 67.41 mW | r49 |
| Clock network power | at most 20.0 mW | 18.93 mW | r45, r49 | 19.05 mW | r49 |
| Static IR drop | 3% per rail | 0.16% | r45, r49 | 0.18% (2.21 mV) | r49 |
| Clock slew at the typical corner | 150 ps (sign-off) | 129.1 ps | r45, r49 | 135.8 ps | r49 |
| Utilization at the start | 52% within 0.5 point | 51.04%, fails (listed) | r45, r49 | 51.58% with the spares counted | r49 |
| Outline, ports, pins, pin order | release 1.2's | release 1.1's | r45, r49 | unchanged (frozen check against release 1.2, 4 of 4) | r49 |
| Requirement 6, switching simulation | no pulse under 3.3 ns, bins equal | 3.676 / 3.596 ns, 0 of 2048 differ from zero and from seeds 11 and 12 | r49 | 3.676 / 3.596 ns, 0 of 2048 differ from zero and from seeds 11 and 12 | r49 |
| Scan shift, four-state, SRAM timing, clock gates (own) | pass | pass | r45, r49 | pass (76 spare flops off the chains, every pin tied; 384 gates, 365 of them core_clk copies) | r49 |
| Constraint and floorplan checks on the placement (own) | pass | not run | | constraint check pass; floorplan check 39 of 40, one pass-through stage flop 71.0 um from its edge (project rule 60 um), as on release 1.2's r45 placement | r46 |
| Sign-off | SIGNOFF PASS | PASS, 31 passed; --release PASS | r49 | PASS, 31 passed; --release PASS; `make signoff` exit 0, releases 1.2 and 1.3 pass (utilization of 1.2 OPEN) | r49 |

The hold aim was tried three ways: release 1.2's settings on the spares' placement gave +0.035 ns (r46, sign-off);
the hold round at 0.08 ns on r47's routing read +0.054 ns by a one-mode-a-session timing run (r48, sign-off not run;
r50's timing read +0.033 ns on r48's final database); the same settings from nothing gave +0.037 ns (r49, sign-off).
The binding paths are the SRAM data pins: the SRAM's clock arrives up to 116 ps after its data flop's at the fast
corner and its hold time is 0.355 ns, and the hold round mends them in the ECO's own two-corner view before
routing, which read 0.080 ns where sign-off, after routing and extraction, reads 0.037 ns.

![Core clock tree of release 1.3, run r49, clock gates in purple](doc/clock_tree_spares_r49.png)

## Sign-off

`make signoff` builds releases 1.1, 1.2 and 1.3 side by side (release 1.0 and the release 1.1 ECO in
`build/flow`, the gated flow in `build/gated`, the spares flow in `build/spares`, each with its closure ECO), and
judges releases 1.2 and 1.3 as soon as the databases that each reads are built: release 1.2 is frozen against
release 1.1, release 1.3 against release 1.2. Each judged release gets `signoff run` on its configuration
(`signoff/cuesta_jta_gated.toml`, `signoff/cuesta_jta_spares.toml`), a run with `--release`, and all its own checks
(`make own-checks-gated`, `make own-checks-spares`), and the target then prints a verdict from the logs. It exits
0 only when every sign-off run gives SIGNOFF PASS (the plain run may give SIGNOFF OPEN, the release run may not)
and every own check passes or fails only under a row of `signoff/pending` named for the check and the release
(`utilization_gated` is release 1.2's utilization), which is printed as OPEN with its reason. Any other failure,
or a check that did not run, fails it, and so does a row under which nothing fails. `make signoff-verdict` gives
the verdict from the logs as they stand; on release 1.2's r45 database the listed utilization gave OPEN and exit
0, and the same results with the row taken out of a scratch copy of the list gave FAIL and exit 2. `make
signoff-1.3` and `make signoff-1.2` build and judge one release, and `make signoff-1.1` and `make signoff-1.0` the
earlier ones as before. Releases 1.0, 1.1 and 1.2 were last built from nothing by r49, in a fresh clone of
commit 7213408: their final DEFs equal r45's line for line, r45's equal r43's for releases 1.0 and 1.1, and r43's
had every cell where r33's and r34's have it (r34 built them from commit 8c547cd). Their build inputs and release 1.2's are unchanged since, but for parameters
whose defaults keep them: the flow's ECO rules take `ECO_CLOCK_ROUND`, `ECO_CLOCK_SCRIPT` and `ECO_HOLD_ROUND`,
and the views' `views_timing.tcl` takes `VIEW_PT_OUT_STAGE`. Release 1.3's flow is release 1.2's with its own
hooks and settings in `flow/spares.mk`.

The rest of this section describes release 1.0's sign-off.

r30 is that target in a clean clone: the flow stages were built from commit 5ddfa5d, then the clone was advanced
to commit 3dd3ffb, whose changes are the ECO scripts only, and `make signoff` built the ECO, ran the sign-off and
the own checks. Every check of the design passed; the verdict was SIGNOFF FAIL only because the five pending rows
no longer had anything under them (the tool asks for such rows to be removed) and the record still held r26's
figures. With the pending list emptied (commit 1df71fb), r31 ran `signoff run signoff/cuesta_jta.toml --record`
on the same files: **SIGNOFF PASS**, 28 passed. `runs/signoff.csv` is r31's.

| Group | Passing in r30 and r31 |
|---|---|
| Function | design, size, structure, equiv, rtl, gatesim (22 of 22), crossings, bench (17 of 17), coverage (lines 100%, branches 97.8%), mutants (90% and 90%), goals |
| Timing | corners, parasitics, sdc, constrained, exceptions, slack (76 of 76 items with the pending row aside), electrical, clocks |
| Layout | placement, macros, grid, routing (0 violations), antenna, drc (0 markers), lvs (10 of 10), power (81.0 mW), ir (0.17%) |

| Mode | Setup slow | Setup typical | Setup fast | Hold slow | Hold typical | Hold fast |
|---|---|---|---|---|---|---|
| mode_a | +0.341 | +2.069 | +2.661 | +0.157 | +0.149 | +0.050 |
| mode_b | +0.085 | +1.888 | +2.467 | +0.157 | +0.149 | +0.050 |
| shift | +17.095 | +18.123 | +18.727 | +0.157 | +0.144 | +0.050 |

All in ns, r30. The ECO's own timing of its result (two corners in one session) read +0.085 ns setup at the slow
corner, as sign-off did; it read -0.037 ns hold at the fast corner on one scan input (bank 6 ``s2_forward_hit``),
which sign-off, one corner at a time, reads as met: with both corners loaded the generated scan clock takes the
slow corner's latency. The DRC is the kit's main decks: the extra decks are left out, as a release leaves them out
for a block of over 10,000 cells (`[decks] extra_rules = false`, noted on every run).

### Release 1.1

r34, the release run, gave the figures below again from a fresh clone of 8c547cd with both databases built from
nothing: SIGNOFF PASS for both configurations, 31 passed for release 1.1 (lock now judged, with the locked files
beside the clone), and `--release` PASS. The rest of this section describes r33, the first build.

`make signoff` now builds release 1.0 and then the ECO, and runs both sign-offs and the own checks on both
databases: release 1.0's while the ECO is built, release 1.1's (`make own-checks-saturation`, in the patched copy)
beside its sign-off. r33 is the ECO built with `make eco-saturation` on the release 1.0 database of r30 (in r30's
clone), then `signoff run signoff/cuesta_jta_saturation.toml --record` and the own checks on its result.
Its verdict: **SIGNOFF PASS**, 30 passed (lock, design, size, structure, bench, coverage, mutants, gatesim, equiv,
rtl, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, goals), with rebuilt, levels, faults and record not applicable;
it wrote release 1.1's rows of `runs/signoff.csv`. The frozen check found ports, pins, pin order, outline and
placement unchanged: no start cell moved or removed. Power is 81.4 mW and the IR drop 0.17%.

| Mode | Setup slow | Setup typical | Setup fast | Hold slow | Hold typical | Hold fast |
|---|---|---|---|---|---|---|
| mode_a | +0.336 | +2.072 | +2.663 | +0.213 | +0.136 | +0.051 |
| mode_b | +0.079 | +1.888 | +2.467 | +0.213 | +0.136 | +0.051 |
| shift | +17.084 | +18.117 | +18.724 | +0.213 | +0.136 | +0.049 |

All in ns, r33. The configuration proves the ECO database against the release 1.0 synthesis merged with the
patched synthesis's cones for the added and changed registers, because against the patched synthesis alone the
equivalence check left three Chien search flags undecided (see the specification, Release 1.1 ECO); the rtl check
compares the database with the patched RTL.

## Own checks

These cover what the sign-off command does not measure. Each one was seen to fail on a bad input
(`run_bad_input.sh` beside it, or the setting named). In shift the clock skew check now says that the source trunks
are not timed (case analysis holds them) instead of printing an infinite arrival, and any infinite or missing
figure in another mode fails it (`tests/clock_skew/run_bad_input.sh` holds fe_clk at 0 in mode A and passes only
when the check fails; it did, on the release 1.0 database).

| Check | What it does | Release 1.0 | Run | Release 1.1 | Run |
|---|---|---|---|---|---|
| `tests/clock_skew` | core_clk and ref_clk skew and insertion from the source pins, each mode at each corner, from the extracted SPEF | PASS, 6 of 6: core_clk skew 0.530 ns (slow) and 0.407 ns (fast), insertion 2.502 ns (mode_a) and 2.619 ns (mode_b); ref_clk skew 0.185 ns, insertion 1.390 ns (slow, modes A and B) | r30, r34 | PASS, 6 of 6: core_clk skew 0.529 ns (slow) and 0.419 ns (fast), insertion 2.501 ns (mode_a) and 2.623 ns (mode_b); ref_clk skew 0.185 ns, insertion 1.394 ns; trunks not timed in shift | r33, r34 |
| `tests/utilization` | utilization of the floorplan and final databases; start within 0.5 point of 52% (r15's 53.58% fails it) | PASS, 52.33% and 57.6% | r30, r34 | PASS, 52.33% and 57.8% | r33, r34 |
| `tests/scan_shift` | traces the eight chains and shifts four patterns through all of them in three cases, one simulation a case side by side: fe_clk and ref_clk free-running at 132.8125 and 137.5 MHz, stopped low, stopped high | PASS, 3 of 3 cases, eight chains of 604 and 605 elements | r30, r34 | PASS, 3 of 3 cases on the same eight chains (4,833 scan flops); the new flops are not on a chain | r33, r34 |
| `tests/four_state` | Icarus, no X or Z on sym_ready, ahb_hreadyout, ahb_hresp, scan_out after reset | PASS on the synthesized netlist | r30, r34 | PASS on the patched synthesis | r33, r34 |
| `tests/switching` | requirement 6: MODE switches under traffic on the routed netlist with SDF delays, core_clk pulse monitor, every bin against the model | PASS: 24 switches, all under traffic, shortest core_clk pulses 3.666 ns high and 3.606 ns low, no short or unknown pulse, 2048 counters equal to the model | r30, r34 | PASS: 24 switches, all under traffic, shortest core_clk pulses 3.666 ns high and 3.606 ns low, 2048 counters equal to the model | r33, r34 |
| `tests/sram_timing` | exact latency and codeword spacing at the eight SRAM wrappers over 210 codewords a code | PASS | r30, r34 | PASS on the patched RTL | r33, r34 |

On release 1.2's r45 database (`make own-checks-gated` inside `make signoff`, in the patched copy): clock_skew
PASS (core_clk skew 0.582 ns slow and 0.450 ns fast in every mode, insertion 2.486 ns from fe_clk and 2.669 ns from
ref_clk, 2.678 ns from scan_clk in shift; ref_clk skew 0.148 ns; trunks to the clock mux 0.317 ns from fe_clk and
0.423 ns from ref_clk), clock_gates PASS (386 gates: 367 on core_clk over 1,331 registers, 16 on fe_clk over 768,
3 on hclk over 89), scan_shift PASS (3 of 3, eight chains of 607 and 608 with five lockup latches), four_state PASS
on the gated synthesis, sram_timing PASS, utilization FAIL (51.04% at the start, 56.26% routed). The switching
simulation of that commit failed (bins 56 to 63 read X); the bench of commit a07fbdb on the same database: PASS,
24 switches under traffic, shortest
core_clk pulses 3.676 ns high and 3.596 ns low, 0 of 2048 counters differ (slow-corner SDF from r45's extraction).

`tests/switching` starts every flop whose reset is tied high, and the SRAM models' output registers, from 0
before reset is released (`flop_init.pl`, `FLOP_INIT=0` leaves it out). Icarus starts them from X, and a
register whose output reaches its own input on two paths that meet again keeps that X where the chip resolves it
(r43's bank 7, see run r44); the RTL run starts them from 0. Its bad inputs were run again with the start values:
2 caught, 0 missed (the corrupted bin on the RTL; the ref_clk gate driven by MODE without its handshake on release
1.0's netlist, 37 short core_clk pulses, the shortest 0.305 ns). `tests/clock_gates` walks the gates, and
`tests/clock_skew` walks through them to the registers behind them; their figures on releases 1.0 and 1.1 are
unchanged.

Release 1.3 adds two checks and a mode of a third. `tests/spare_cells` checks, on the routed database, the count
of each spare type in every cluster against the kit, that every spare input is tied by a tie cell of its own
cluster with at most eight loads, that every output is open, and that every spare and tie cell is LOCKED or FIXED
and do-not-touch. It reports the farthest logic cell from each spare type, the spares within 500 um of each group,
and the clock, reset and scan enable nets with room under the fanout limit within 150 um of each cluster. Its bad
inputs (`run_bad_input.sh`: a cluster removed, an input left floating, a foreign tie, an overloaded tie, a used
output, a FIRM spare, a spare left touchable, a tie-high used as a tie, a missing tie-high, a missing setting or
database) gave 12 caught of 12, and CI runs it with its bad inputs on spares inserted into release 1.0's global
placement. The scan trace lets spare flops stay off the chains only with their clock, scan data and scan enable
tied (`SCAN_SPARE_PATTERN`; a spare clocked from core_clk fails it), and the utilization check adds the spares'
area to the starting figure (`SPARE_PATTERN`). `tests/switching/run_start_values.sh` runs the switching simulation
from zero start values and from seeded random ones (seeds 11 and 12 by default), each register's value drawn from
its name and the seed, and passes only when every run's bins equal the model's: on r45's database all three gave
0 of 2048 counters differing, and a reset of the CODE register tied off was caught by seed 2 (63 counters) and
missed by the zero run. `make signoff` runs it for both releases. On r46, cells with every output open (the
spares) left 1,444 SDF entries unannotated, which fails the run; their delays are now left out, since they drive
nothing.

On release 1.3's r49 database (`make own-checks-spares` inside `make signoff`) all eight own checks passed. Two
checks came after the release commit and are not part of `make signoff`. `make check-setup-spares
check-floorplan-spares` runs the constraint and floorplan checks on release 1.3's placements, leaving a spare flop
out only while every input of it sits on a tie cell's net (on r46: constraint check pass, floorplan check 39 of 40,
see Open items; `make check-spares-fails` catches 5 of 5 bad inputs). `make metal-eco-check` (`tests/metal_eco`)
compares the GDS before and after a metal-only change on every layer that is not a metal or via layer and on the
cell placements (r50: all equal; a cell moved by one site fails it).

## Documents

- [Specification](doc/specification.rst): the design, its budgets, floorplan, clocking and test.
- [Interface](doc/interface.rst): ports, registers, resets, and the outcome wherever requests meet.
- [Design review](doc/design_review.rst): the faults found in the plan and the test or run that covers each.
- [Pin and timing sheet](doc/pin_timing.rst): every port with its place, clock and budget, for the capture block
  and pattern generator.
- [Integration notes](doc/integration.rst): how to place, supply and connect the block.
- [Runs](runs/README.rst): every run that decided something.
- Clock tree pictures, made by `make image-clock`: [the builder's tree of r19](doc/clock_tree_r19.png) and
  [the tree after the ECO's clock round, r30](doc/clock_tree.png). Lines join each tree buffer to its loads,
  coloured by depth; leaf connections to registers are left out. Release 1.2's tree of r45, with its gates in
  purple, is [doc/clock_tree_gated_r45.png](doc/clock_tree_gated_r45.png) (`make image-clock-gated`), and its routed
  layout [doc/layout_routed_gated_r45.png](doc/layout_routed_gated_r45.png); r43's are
  [doc/clock_tree_gated_r43.png](doc/clock_tree_gated_r43.png) and
  [doc/layout_routed_gated_r43.png](doc/layout_routed_gated_r43.png), r39's
  [doc/clock_tree_gated.png](doc/clock_tree_gated.png) and [doc/layout_routed_gated.png](doc/layout_routed_gated.png). Release 1.3's of r49 are
  [doc/clock_tree_spares_r49.png](doc/clock_tree_spares_r49.png) (`make image-clock-spares`) and
  [doc/layout_routed_spares_r49.png](doc/layout_routed_spares_r49.png) (`make image-spares`, spare clusters
  marked).

## Open items

Release 1.3 (released at commit 7213408, run r49):

- Hold aim missed: +0.037 ns at the fast corner in every mode (sign-off, r49) against the aim of 50 ps, at bank 4's
  SRAM `B_DIN[8]` (see Releases 1.2 and 1.3 for the three attempts and the cause). The requirements' limit, no
  negative slack, is met. A hold round that judges the SRAM data pins on the routed extraction one corner at a time,
  as sign-off does, rather than in the ECO's two-corner view before routing, is the next step and has not been
  tried. A metal-only hold fix takes a spare delay cell (+0.31 ns at the fast corner, r50).
- Fanout room for a metal-only change is short in places (design review M4): within 150 um, most clusters have no
  fe_clk, hclk or reset net with room, and 7 of 19 have no scan_en net with room (r46; the same on r49). The
  procedure uses the spare buffers to split a full net, which no run has tried. Only a hold fix with a spare delay
  cell has been made (r50, on the trial r48, not on the released database); a change that takes a spare flop or
  splices a chain (M5) has not. r50's change moved wires of 14 other nets, 11 of them clock trunks (skew and
  insertion unchanged within 1 ps).
- Within 500 um of their clusters' centres the groups reach 126 (fifo), 127 (ahb) and 153 (upper_right) spares,
  under the 210 cells of release 1.1's change; a change of that size there takes spares from further away.
- The floorplan check on release 1.3's legalized placement (r46; not run on r49's) fails one item: the
  pass-through stage flop `u_pass_through.west_stage[6]` lies 71.0 um from the west edge against the project's 60
  um, as on release 1.2's r45 placement, so release 1.2's detailed placement moves it. The pass-through's timing
  passes sign-off. The constraint and floorplan checks for release 1.3 (commit cf7ce44) came after the release
  commit and are not part of `make signoff`.
- Release 1.3's rows of `runs/signoff.csv` are r49's: after `make signoff`, `signoff run
  signoff/cuesta_jta_spares.toml --record` on r49's database, from a worktree of the same commit, gave SIGNOFF PASS
  (30 passed, record written, not compared) and replaced r46's rows. A later run is compared with these.
- CI: `.ci/run` in a fresh clone of commit 40ca748 with an empty HOME and nothing else running passed 15 of 15 in
  18 min 57 s, under the 20 minutes aimed at with a minute to spare. On commit 30dde51 it passed in 16 min 6 s
  beside the last ECO round of r49, and in 22 min 12 s beside r49's three builds at full load. The commits after
  40ca748 change documents only.

Release 1.2 (each stands in `signoff/pending`):

- Release 1.2 was first released at commit 05c8e16 with r45's database, with a record that mixed commits. r49
  built it again from nothing at commit 7213408 inside one `make signoff` (DEF equal to r45's): SIGNOFF PASS,
  `--release` SIGNOFF PASS, own checks passing but the listed utilization, switching from zero and from seeds 11
  and 12. `make signoff` printed the utilization as OPEN with its reason; that an unlisted own-check failure exits
  non-zero was shown on r45's results (exit 2 with the row removed from a scratch copy of the list).
- Hand-off views of release 1.2 were written from r45's database in its clone (`make views-gated pin-table-gated
  GATED_VIEWS_RUN=r45`): six Liberty models within 5.5 ps of flat timing (1,008 arcs in modes A and B, 1,038 in
  shift, tolerance 10 ps). `doc/pin_timing.rst` now gives release 1.3's tables (r49), written the same way by
  `make views-spares pin-table-spares`; r45's are in its history. The interface is release 1.1's (no visible
  change).
- Starting utilization 51.04% (r43, r45; the floorplan has not changed) against 52% within half a point: the
  gates remove the enable multiplexers and the outline is release 1.1's. The own check fails and stays listed, so
  `signoff run --release` cannot pass while it stands, whatever the checks give.
- Insertion margin: r45's core_clk insertion from ref_clk is 2.669 ns, 31 ps inside the limit, and its skew 0.582
  ns, 18 ps inside. The figures move by some tens of ps with the routing (x2 and x3 of r42 differed by 53 ps on
  the same tree settings), so a new layout must be measured again.
- The switching simulation now runs from zero start values and from seeded random ones (seeds 11 and 12), so a
  flop that lost a reset it should have shows as a difference between runs (a lost CODE reset was caught by seed
  2 and missed by the zero run). Two seeds try two random start states, not every one.
- rtl check: 4 of 17,342 compare points (three Chien search flags and one more) rest on 20,000 random cycles, as the
  check notes; equivalence with the gated synthesis is a full proof.
- The census estimate (r36, and again on gated2's synthesis) uses release 1.1's tree, and census.py keeps the mode
  A clock frequencies, the goals and a table of synthesis names; mode B and shift were not simulated for power.
- CI's flow lane still builds release 1.0. CI in a fresh clone with an empty HOME: 14 of 14 in 18 min 1 s on
  commit a07fbdb (beside the release run r45) and in 18 min 18 s on commit bebcf93, under the 20 minutes aimed at
  with little to spare.

Release 1.1:

- No check of release 1.1 failed in r33 or r34, so `signoff/pending` has no row for it.
- r33, the first build of the ECO, was made in the main work folder on r30's database, and a first attempt there
  on a stale database is discarded (see its record). r34 built everything from nothing and gave r33's figures.
- Equivalence is proved against the release synthesis merged with the patched synthesis's cones, not against the
  patched synthesis itself, against which three Chien search flags stay undecided at the check's effort. The rtl
  check (patched RTL against the database) passes.
- Design review row S1 (the bound across a MODE change-over) has a bench case in ``+test=switch`` and the flag is
  checked in mode B in ``+test=saturate``; both were added after commit 8c547cd, so the release run of 1.1 did
  not run them. Both hold the flag
  to the port bound only, which is loose: the flag rose about 1.53 to 1.60 us after the last beat against a bound
  of about 2.1 to 2.2 us, so a delay of up to about 28 hclk cycles would pass them (a flag made one hclk cycle late
  in mode B passed, one made 40 cycles late failed, in scratch copies). Row S5 (STATUS bit 3 in test mode) is
  checked in the unit bench only.
- Sign-off's mutant sample on the patched design fell on none of the new lines (survivors 11, 15, 21, 90 and 92,
  as in release 1.0). A deliberately broken bank term (flag on any all-ones write) failed both the unit bench and
  `+test=saturate`, in a scratch copy. Draws with seeds 2 and 3 (r35) hit two new lines, both caught, and left ten
  survivors in release 1.0's logic: one is now caught by a read-back check in `+test=ahb` (added after 8c547cd),
  and nine have reasons, of which one is proved (`tests/mutant_proofs`) and four are argued by hand. Seed 2's draw
  passes its bar with no mutant to spare.
- The ECO's routing keeps the wires that the closure ECO's misread test would sweep (over 1,000 nets); the router
  read them without a DRT-1010 stop in every round of r33, and sign-off's routing check passed.
- Release 1.1's hand-off views (`make views-saturation`) were written from r34's database after the release
  commit, with the view rules of commit e707907: six Liberty models within 5.8 ps of flat timing (r34).
  `doc/pin_timing.rst` still gives release 1.0's tables. Generated from r34's release 1.1 views into a scratch
  copy, they differ from them by 1 to 2 ps in 9 table rows: the pass-through figures (stage insertion, pt_in arrival and
  hold, pt_out arrival and slack) and the sym_ready flop's insertion in shift at the fast corner.
- `eco/saturation/eco_saturation_route.tcl` repeats most of `flow/scripts/eco_route.tcl`, and the
  `sat_route_round` recipe repeats `eco_route_round`, because the release 1.0 scripts are inputs of the released
  database and stay as they are.
- CI: `.ci/run` in a fresh clone of commit 119d68a with an empty HOME and nothing else running passed 14 of 14
  in 15 min 37 s (flow through global placement 843 s). In a fresh clone of commit 8c547cd it passed 14 of 14 in
  15 min 58 s, with the release run of 1.1 in its synthesis and placement beside it. The flow through global placement took 857 s,
  and the checks on its database then ran side by side (scan shift 97 s, floorplan bad inputs 89 s, early
  sign-off 83 s, constraint and floorplan checks 71 s). The run before, of commit e4dd90c with those checks one
  after another, took 19 min 55 s on a quiet machine, and the landing's CI of 56a6091 took 1249 s.

Release 1.0:


`signoff/pending` is empty: the five rows that r25 needed (slack, electrical, clocks, antenna and the own
clock-tree check) had nothing under them in r30 and are removed.

- Weaknesses that the checks do not fail: the ECO's own two-corner timing reads hold on scan inputs pessimistically
  (see Sign-off), so its hold repair may add a few delay cells that sign-off does not need. The fast models and
  the fast-corner figures rest on the SRAM's -55 C view and are estimates (integration notes).
- The clock round mends the builder's tree after routing; the builder itself still places branch points on the
  far side of SRAM rows. A tree whose upper levels are placed through the central column gap before routing would
  not need the round, and is not built.
- Mutant survivors with written reasons: 15 and 21 (equivalent), 90 and 92 (the mutated condition cannot occur,
  proofs in runs/r20_mutants.rst), and 11 (core clock mux ref control on an inverted clock), which only a core_clk
  pulse check inside the design sees; the clock unit bench catches it, and the sign-off's design check forbids
  the top-level bench from reaching inside.
- The release run (r32) reran the sign-off and the own checks in the clone that built r30, advanced to the
  release commit; its flow and ECO stages were not built again, since their inputs are unchanged. r34 built
  release 1.0 from nothing in a fresh clone of 8c547cd, whose RTL, constraints and flow rules for release 1.0's
  database equal the release commit's (since then the Makefile's sign-off and CI targets and the clock skew check
  changed): SIGNOFF PASS and 121 of 122 figures equal to r30's.
- CI: `make ci` in a fresh clone of commit 099133f (release 1.0 and the r32 record) with an empty HOME passed 10
  of 10 in 18 min 50 s, with the two lanes side by side and nothing else running; the flow lane's run through global placement took
  14 min 46 s of it, so the margin to the 20 minute aim is small.
- A duplicate of nine lines stands in `flow/scripts/clock_regroup.tcl`: the tree walks of `clock_regroup` and
  `clock_sinks_to_leaves` start alike. It was found after the release run and left as it is, since the script is
  an input of the released database.
