# CUESTA-JTA

CUESTA-JTA is the FEC jitter-tolerance analyzer of a PAM4 error-detector ASIC. It decodes every RS(544,514) or
RS(528,514) codeword of the lane under test, counts corrected symbols, uncorrectable codewords and error bursts
for each of 64 phases of the injected jitter tone in eight two-port 256x32 SRAMs, and carries the pattern
generator's 257-bit bus across the die with a fixed two-cycle latency. It is one flat block in IHP SG13G2 at
137.5 MHz, with an AHB-Lite slave for its registers and bins. Release 1.3 is release 1.2's function laid out again
with 798 spare cells, and it is released (run r49). Release 1.4 adds STATUS.UNCORRECTABLE to release 1.3's
released database in the metal layers alone, and it is released (run r55, commit f3bbda8): its release run built
release 1.3 from nothing, equal to r49's byte for byte, then the change on it, equal to trial r52's byte for byte,
and judged it. Release 1.5 mends a clear that never ended after a partly transferred codeword and two reset-domain
crossings in the AHB slave, again in the metal layers alone, on release 1.4's released database, and it is
released (run r57, commit c5c3d1c): its release run built releases 1.3, 1.4 and 1.5 from nothing, each equal to its
earlier build byte for byte, and judged release 1.5.

<img src="doc/layout_routed_uncorrectable_r52.png" alt="Routed layout of release 1.4, trial r52" width="480">

Release 1.4 routed, trial r52, whose final DEF the release run r55 built again byte for byte. The change's wires are marked in magenta, left of the SRAM rows; the
[change's own picture](doc/change_uncorrectable_r52.png) shows its 15 spares and wires. Release 1.5 keeps every cell
in place, and [its change's picture](doc/change_mends_r56.png) shows its spares and wires.

## Targets and results

r55, release 1.4's release run, is `make signoff` in a fresh clone of commit f3bbda8: it built release 1.3 and the
change from nothing and gave SIGNOFF PASS (31 passed) plain and with `--release`, and "releases 1.4: pass" with two
listed own checks. r56 built the release 1.5 change in the work tree. r57, release 1.5's release run, is `make
signoff` in a fresh clone of commit c5c3d1c: it built releases 1.3, 1.4 and 1.5 from nothing, with final DEFs equal
by SHA-256 to r49's, r55's and r56's, and gave SIGNOFF PASS plain and with `--release`, and "releases 1.5: pass"
with two listed own checks. Its two sign-off runs count 30 passed, since the clone had no lock folder beside it and
the lock check was not applicable; made again in the same clone with the lock folder beside it, both gave SIGNOFF
PASS with 31 passed. Every sign-off figure of r57 equals r56's. Timing figures are at the slow corner (1.08 V, 125 C) unless marked. Fast-corner figures are
estimates, because the SRAM has no -40 C view and its -55 C view stands in (integration notes, Estimates). The
releases aim at more clock and hold margin than the specification asks, so that a metal-only change keeps some
(specification, A metal-only change).

| Target | Limit, goal or aim | Release 1.4 (r55) | Release 1.5 (r57) |
|---|---|---|---|
| Throughput, RS(544,514) and RS(528,514) | at most 136 and 132 cycles a codeword | 135.9 and 132.0 (bench) | 135.9 and 132.0 (bench) |
| Latency to the bins, polled | at most 265 core_clk cycles from a codeword's last beat | 231 (bench) | 231 (bench) |
| STATUS.UNCORRECTABLE after an uncorrectable codeword | a read starting 265 core_clk plus 8 hclk cycles after its last beat returns 1 | within the bound in modes A and B and across 20 MODE changes (bench run `uncorrectable`) | as release 1.4 (bench run `uncorrectable`) |
| A clear that meets a partly transferred codeword | the next first beat abandons it and the clear ends | hangs until `rst_n` | ends, and the next codeword is counted, in every round of bench run `clear` (12 rounds of cut and 132-beat codewords) |
| `rst_n` or `ahb_hresetn` falling at an edge that takes an address phase, passes a bin operation or completes a register write | a whole AHB-Lite response; an operation or register write passed whole or not at all | 122 of 5,880 checks fail over four seeds | 6,307 of 6,307 checks pass (reset-window unit bench) |
| Size | about 30,000 cells, at most 60,000 | 27,610 in the merged netlist; 43,162 placed cells | 28,094 in the proof netlist; 43,162 placed cells, as release 1.3 |
| Die area, ports, pins, pin order, outline | release 1.2's | equal to release 1.3's, frozen check with base layers and the top metals 9 of 9 | equal to release 1.4's, frozen check with base layers and the top metals 9 of 9 |
| Cells added, removed, resized, moved | 0 each (goals of each change) | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Nets rerouted | at most twice the estimate: 80 (1.4), 90 (1.5) | 43 | 46 (41 touched, 5 freed) |
| Spares taken and left | | 15 taken (8 in `lower_left_1`, 7 in `ahb_1`), 783 left | 16 more taken (6 in `ahb_1`, 6 in `solver_1`, 2 in `engine_1`, 1 in `upper_left_1`, 1 in `lower_left_2`), 767 left |
| Wires moved outside the change | none | 1 net (`u_ahb.cw_binary_q[3]`), listed; no clock net | 5 nets, two of them scan enable nets, each freed at a pin that the change takes, listed; no clock net |
| Setup, mode A, B, shift | no negative slack, 220 ps uncertainty (600 ps on hclk) | +0.521, +0.497, +17.305 ns | +0.520, +0.480, +17.307 ns |
| Setup of the change's own paths | aim 0.3 ns | +1.199 ns (`ahb_hrdata[4]`, r52) | +0.450 ns (mode B, from `u_bins.hold` through the busy mask into the bin engine's clock gate enable), with the kit's standard cell models; +0.556 ns with the flow's, which sign-off reads (r56) |
| Hold, every mode, fast corner | no negative slack, 50 ps uncertainty; aim 50 ps | +0.037 ns, as release 1.3 | +0.037 ns, as release 1.3 |
| Hold of the change's own paths, fast corner | aim 50 ps | +0.158 ns (synchronizer, r52) | +0.111 ns (the request toggle's next state), with the kit's models; +0.132 ns with the flow's (r56) |
| core_clk skew, every mode | 0.6 ns; aim 0.55 ns | 0.401 ns (0.236 ns fast) | 0.401 ns (0.236 ns fast) |
| core_clk insertion delay from either source pin | 2.7 ns; aim 2.65 ns | 2.254 ns (fe_clk, mode A), 2.257 ns (ref_clk, mode B) | 2.254 ns, 2.257 ns |
| Static IR drop | at most 3% per rail | 0.18% (2.21 mV) | 0.18% (2.21 mV) |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | TopMetal1 and 2 unchanged (frozen check) | TopMetal1 and 2 unchanged (frozen check) |
| Power over the workload stream, mode A | at most 70 mW | 67.42 mW | 67.75 mW |
| Clock network power | at most 20 mW | 19.06 mW | 19.16 mW |
| Starting utilization | 52% within half a point | 51.58% (release 1.3's floorplan) | 51.58% (release 1.3's floorplan) |
| Switching simulation (requirement 6) | at least 20 switches, no core_clk pulse under 3.3 ns, every bin equal to the model | 24 switches, pulses 3.676 ns high and 3.596 ns low, 0 of 2048 differ from zero and seeds 11 and 12 | 24 switches, pulses 3.676 ns high and 3.596 ns low, 0 of 2048 differ from zero and seeds 11 and 12 |
| `signoff run --release` | SIGNOFF PASS | SIGNOFF PASS, 31 passed, record judged | SIGNOFF PASS, 31 passed, record 20 of 20 (30 in `make signoff`, whose clone had no lock folder) |

The bench figures come from the testbench, skew and insertion from `tests/clock_skew`, utilization from
`tests/utilization`, spares from `tests/spare_cells`, wires moved from `tests/wire_hold`, the change's own paths
from `make change-paths-mends` and `make change-paths-uncorrectable`, the switching row from `tests/switching`, and
the rest from `signoff run`. The change's own-path rows of release 1.5 are r56's, on the same final DEF. The flow
and sign-off read the flow platform's standard cell models (revision 0.1.3), while the change path reports and
`tests/clock_skew` read the kit's later revision (0.1.4). Release 1.5's figures are in [run record
r57](runs/r57_release_1_5.rst) and the course of its change in [run record r56](runs/r56_release_1_5.rst), release
1.4's in [run record r55](runs/r55_release_1_4.rst) and [run record r51 to
r54](runs/r51_r52_release_1_4_trials.rst).

## Releases

Every release is the same block in the outline frozen with the RTL and with the same ports and pins. The history
of each, with the runs that built it and side-by-side tables of their figures, is in the
[release history](doc/releases.rst).

| Release | Release commit | Release run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | 9e3b152 | r32 | SIGNOFF PASS, 29 passed, and `--release` SIGNOFF PASS; own checks 6 of 6 | the design laid out from synthesis, with a closure ECO of a clock round and a repair round |
| 1.1 | 8c547cd | r34 | SIGNOFF PASS, 31 passed, and `--release` SIGNOFF PASS; own checks 6 of 6 | STATUS.SATURATED (see the interface document), an ECO on release 1.0's routed database: 210 cells added, none moved or removed |
| 1.2 | 7213408, first released at 05c8e16 | r49, first r45 | SIGNOFF PASS, 31 passed, and `--release` SIGNOFF PASS; own checks pass but the starting utilization (51.04%, listed) | release 1.1's function with 37 clock gates from synthesis, laid out again in release 1.1's outline and pins; 67.21 mW over the workload (release 1.1: 81.43 mW) |
| 1.3 | 7213408 | r49 | SIGNOFF PASS, 31 passed, and `--release` SIGNOFF PASS; own checks 8 of 8; hold aim missed | release 1.2's function laid out again with 798 spare cells in 19 clusters, a clock tree planned round the SRAM rows on every level and a hold round |
| 1.4 | f3bbda8 | r55, trial r52 | SIGNOFF PASS, 31 passed, and `--release` SIGNOFF PASS; own checks pass but the two listed (one neighbour's wire moved, the pass-through stage flop); `make signoff` exit 0 | STATUS.UNCORRECTABLE as a metal-only change on release 1.3's released database: 15 spares taken, 43 nets rerouted, no cell added, removed or moved |
| 1.5 | c5c3d1c | r57, work tree r56 | SIGNOFF PASS, 31 passed, and `--release` SIGNOFF PASS (30 passed in `make signoff`, whose clone had no lock folder; 31 when made again with it); own checks pass but the two listed (five neighbours' wires moved, the pass-through stage flop); `make signoff` exit 0 | three faults mended as a metal-only change on release 1.4's released database: a clear that never ended after a partly transferred codeword, and two reset-domain crossings in the AHB slave; 16 spares taken, 46 nets rerouted, no cell added, removed or moved |

r49 also rebuilt releases 1.0, 1.1 and 1.2 from nothing, and their final DEFs equal r45's line for line.

## Building and judging a release

You need the installed tools: Yosys (with read_slang), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make signoff` | builds release 1.3 from synthesis in `build/spares` with its closure ECO, then the release 1.4 change on it in `build/uncorrectable` and the release 1.5 change on that in `build/mends`, and judges release 1.5 (also `make signoff-1.5`) |
| `make signoff-1.4` | builds releases 1.3 and 1.4 and judges release 1.4 |
| `make signoff-1.3`, `make signoff-1.2` | builds and judges release 1.3 (with release 1.2, which its frozen check reads) or release 1.2 (with release 1.1) |
| `make signoff-1.1`, `make signoff-1.0` | builds release 1.0 and its closure ECO, then for 1.1 the release 1.1 ECO, and runs the sign-off and own checks of each |
| `make signoff-verdict` | the verdict from the logs in `build/signoff_logs` as they stand |
| `make mends-eco`, `make uncorrectable-eco`, `make spares-eco`, `make gated-eco`, `make eco-saturation`, `make eco` | the database alone of release 1.5 (on release 1.4's), 1.4 (on release 1.3's), 1.3, 1.2, 1.1 or 1.0 |
| `make own-checks-mends`, `make own-checks-uncorrectable`, `make own-checks-spares`, `make own-checks-gated`, `make own-checks-saturation`, `tests/run_own_checks.sh [CHECK ...]` | the own checks on the database of release 1.5, 1.4, 1.3, 1.2, 1.1 or 1.0 |
| `make change-paths-mends`, `make image-mends`, `make change-paths-uncorrectable`, `make image-uncorrectable` | for release 1.5 or 1.4, the worst paths through the change's new nets (1.5) or into its endpoints (1.4) from sign-off's extraction, and the picture of its spares and wires |
| `make liberty-probe-mends` | the worst slack of each path group of release 1.5's database with the flow's standard cell models and with the kit's later revision, side by side (a report, not a check) |
| `make views-mends pin-table-mends`, `make views-uncorrectable pin-table-uncorrectable`, `make views-spares pin-table-spares`, `make views-gated pin-table-gated GATED_VIEWS_RUN=r45`, `make views-saturation`, `make views pin-table` | the hand-off views of release 1.5, 1.4, 1.3, 1.2, 1.1 or 1.0 (GDS, LEF, netlists, SPEF, mode SDCs and a Liberty model per mode and corner, each model checked against the flat block) and the tables of the pin and timing sheet |
| `make check-setup-spares check-floorplan-spares`, `make check-spares-fails` | the constraint and floorplan checks on release 1.3's placements, and their bad inputs |
| `make metal-eco`, `make metal-eco-check` | the worked metal-only change on a release 1.3 database, and the comparison of its base layers |
| `make image-spares`, `make image-clock-spares`, `make image-clock-gated`, `make image-clock` | the routed layout and core_clk tree pictures |
| `tb/run_bench.sh [RUN ...]` | the top-level testbench in Verilator, every run or the named ones (release 1.0's sources; each release's patched copy in `build/eco_*` has its own) |
| `build/eco_mends/tb/unit/run_resets_unit.sh [SEED ...]` | release 1.5's reset-window unit bench in Icarus, after `make eco-mends-copy` |
| `tests/mutant_proofs/run.sh` | a property proof (SymbiYosys, abc pdr) that the Chien search is busy only with valid flags, which makes a mutant of the bins' idle term harmless, and the reversed property, which must fail; run by hand, not in CI |

A judged release gets `signoff run` on its configuration (`signoff/cuesta_jta_gated.toml` for release 1.2,
`signoff/cuesta_jta_spares.toml` for release 1.3, `signoff/cuesta_jta_uncorrectable.toml` for release 1.4,
`signoff/cuesta_jta_mends.toml` for release 1.5), a run with `--release`, and all its own checks, the constraint and
floorplan checks on its placement among them. Release 1.2 is frozen against release 1.1's database, release 1.3
against release 1.2's, release 1.4 against release 1.3's and release 1.5 against release 1.4's, on base layers
too. The plain run passes with SIGNOFF PASS,
or with SIGNOFF OPEN when every failure stands in `signoff/pending`, and the run with `--release` passes with SIGNOFF
PASS alone. An own check that fails is printed as OPEN with its reason when `signoff/pending` has a row for it and
its release (`utilization_gated` is release 1.2's utilization, `wire_hold_uncorrectable` release 1.4's wire check,
`wire_hold_mends` release 1.5's). The target exits 0 only when both runs of each
release pass and every own check passes or is OPEN. Any other failure, a check that did not run, or a row under
which nothing fails makes it exit non-zero. The own checks are judged by `make signoff` apart from the `signoff`
command, so a listed own check does not change the sign-off verdicts. In r55, `make signoff` ran for 4 h 45 min on
eight threads on a quiet machine, so it runs outside CI: release 1.3's build 3 h 56 min (4 h 27 min in r49, beside
the builds of releases 1.0 to 1.2, and 4 h 31 min in r54, beside other work), release 1.4's change 12 min and the judging 38 min. r55 built release 1.3
and release 1.4 and judged release 1.4 only; release 1.3 was judged in its own release run, r49. In r57, release
1.5's release run, `make signoff` ran for 5 h 15 min on eight threads, with other work beside it for parts of the
run: release 1.3's build 3 h 59 min, release 1.4's change 12 min, release 1.5's change 29 min and the judging 35
min (the sign-off runs 29 min beside the own checks, the switching check the longest). It judged release 1.5 only.

`build/` is where every run writes. Make it a link to a folder outside the checkout if you want results to
outlive it.

## Open items

- In release 1.5's release run r57, `make signoff` ran where no lock folder lay beside the clone, so its two
  sign-off runs printed the lock check as not applicable and counted 30 passed. Both were made again after it, in
  the same clone on the same build with the lock folder beside it (31 passed each); `make signoff` itself did not
  judge the lock.
- Five wires moved outside release 1.5's change in r56 and r57 (`_12680_`, `net18677`, `scan_en_tree_0_208_out`,
  `scan_en_tree_0_214_out`, `_10903_`): with every other wire held, the router left a short or spacing violation
  against each at a pin that the change takes, so the route step freed them over three attempts. None is a clock
  net and sign-off times them as routed. `tests/wire_hold` fails on exactly these and lists them (`wire_hold_mends`),
  as it lists release 1.4's one (`wire_hold_uncorrectable`, `u_ahb.cw_binary_q[3]`). Release 1.4's change cost mode
  A's worst path 61 ps (+0.582 to +0.521 ns) through the rerouted `read_block`.
- The flow and sign-off time the block with the flow platform's standard cell models (Liberty revision 0.1.3); the
  kit ships revision 0.1.4. `make liberty-probe-mends` timed release 1.5's database with both on sign-off's
  extraction (r56): with the flow's models it gives sign-off's figures, and with the kit's the worst setup is
  +0.372 ns (A), +0.315 ns (B) and +17.281 ns (shift), and the worst hold at the fast corner +0.002 ns at bank 4's
  SRAM `B_DIN[8]` (+0.037 ns with the flow's), with `ahb_hrdata[5]` at +0.031 ns. Every slack stays positive, but
  under the kit's models the hold margin is 2 ps. Which revision sign-off should read is not decided here. The
  change path reports, `tests/clock_skew`, `make gating-paths` and `make metal-eco` read the kit's revision, so the
  change's own paths read +0.450 ns with the kit's models where sign-off gives +0.556 ns.
- The locked decoder and clocks unit benches check release 1.4's behaviour (idle stays low under hold with a cut
  codeword open, and the hclk copy of `rst_n` asserts at once), so on release 1.5's sources they fail on exactly
  those checks. Release 1.5's copy carries changed versions of both, which CI runs; the locked ones run in CI on
  release 1.0's sources.
- The reset-window unit bench catches release 1.4's faults at random, one trial in four to eight, and by the number
  of trials over its four fixed seeds. It checks release edges to the sixth hclk edge; the `resets` bench run
  checks them exactly.
- The hclk copy of `rst_n` takes the fall in one flop stage, which then has a whole hclk period (20 ns) to settle
  before the bus flops read it, as the second stage of a reset synchronizer has at a release.
- Release 1.5's 48 flops that lose their reset no longer test their reset pins in scan, about 160 stuck-at faults.
- Sign-off mutant survivors of the release 1.5 draw, with reasons in the release history: 11, 15, 21, 91 and 93
  are release 1.0's survivors (numbered 11, 15, 21, 90 and 92 before); 10, `ref_run` stuck at 1 in the core clock
  mux's ref_clk enable, leaves the enable to fall through the grant a few cycles later in a reset, which no port
  and no bound of the specification shows (the clocks unit bench passes with it, in a scratch copy).
- `runs/signoff.csv`'s release 1.5 rows come from r56's first judging run, the build that took three spare tie-high
  cells as constants; the final build's `--release` run judged its record against them, 20 of 20.
- OpenROAD's jumper repair mended no antenna in release 1.4's change. Both changes end their long nets on large
  input gates, and release 1.5's route step found no net over the rule.
- Hold aim of release 1.3 missed: +0.037 ns at the fast corner in every mode (sign-off, r49 to r57) against the
  aim of 50 ps, at bank 4's SRAM `B_DIN[8]`. The requirements' limit, no negative slack, is met. A hold round that
  judges the SRAM data pins on the routed extraction one corner at a time needs a new layout and has not been
  tried. A metal-only hold fix can take a spare delay cell, which adds 0.31 ns at the fast corner (r50).
- Fanout room for a metal-only change is short in places (design review M4). Releases 1.4 and 1.5 found leaf and
  reset nets with room where they needed them, so no spare buffer split a full net, and no change took a flop into
  a scan chain (M5). Within 150 um of its centre, only one of the 19 clusters has an fe_clk net with room, two have
  an hclk net with room, twelve have no reset net with room, and five have no scan_en net with room (r49).
- Within 500 um of their clusters' centres, only the solver (405), lower_left (296) and upper_left (251) groups
  hold more spares than the 210 cells of release 1.1's change (r49). A change of that size elsewhere takes spares
  from further away. A spare tie-high cell has no pin connected, so sign-off's frozen check counts it as added once
  it drives a net (r56); release 1.5 takes its constants from spare inverters.
- The floorplan check fails one item on the placements of releases 1.2 to 1.5 (r45, r49, r52, r55, r56, r57): the
  pass-through stage flop `u_pass_through.west_stage[6]` lies 71.0 um from the west edge against the project's
  60 um. The pass-through's timing passes sign-off. It is listed for each release, and a metal-only change cannot
  move it.
- Release 1.2's starting utilization is 51.04% (r43, r45, r49) against 52% within half a point, because the gates
  remove the enable multiplexers and the outline is release 1.1's. It stands in `signoff/pending` as
  `utilization_gated`, so `make signoff` prints it as OPEN. Both sign-off runs of release 1.2 pass with it, since
  the utilization is an own check.
- Sign-off's rtl check leaves 4 of its compare points (three Chien search flags and one more) resting on 20,000
  random cycles rather than a proof: 4 of 17,342 in releases 1.2 and 1.3, 4 of 17,351 in releases 1.4 and 1.5
  (r52, r55, r56, r57). Equivalence with the synthesis is a full proof.

## Continuous integration

CI runs `make ci`, the checks run on every landing (test command). It runs two lanes side by side and aims at 20
minutes:

- unit benches of the decoder, the bins and the clocks, the SRAM wrapper timing and `signoff run --only
  lock,design,bench,coverage,mutants`, followed by the current release's patched copy (the patches of releases 1.1,
  1.4 and 1.5), its bin engine, decoder, clocks and reset-window unit benches and the same sign-off groups on
  `signoff/cuesta_jta_mends.toml`
- the flow of release 1.0 through global placement, then side by side on that database its constraint and
  floorplan checks, the four-state run, the scan shift on the placed netlist, `signoff run --early`, the floorplan
  check's bad inputs, and the spare cell check with its bad inputs on spares inserted into that placement

`.ci/run` in a fresh clone of commit 43ec13c with an empty HOME passed 18 of 18 in 31 min 34 s, beside release
1.5's two sign-off runs, well over the 20-minute aim. At commit 7782fbc it passed 18 of 18 in 16 min 51 s, beside
the release run r57's build of release 1.3 and four timing reports, and at commit 6a643d2 in 13 min 38 s, beside
release 1.3's rebuild on four threads. At commit b3ad94c it passed 15 of 15 in 14 min 3 s on a quiet machine (15
min 12 s at commit 3c685d6), at commit dd8a7a5 in 15 min 46 s beside a rebuild of release 1.3 on four threads, and
at commit 5045faf in 18 min 41 s beside that rebuild and release 1.4's change on eight of the 15 cores. So CI meets
its aim beside a layout build but not beside sign-off runs. The flow through global placement takes most of it.

## Own checks

These cover what the sign-off command does not measure. Each one was seen to fail on a bad input
(`run_bad_input.sh` beside it, or the setting named).

| Check | What it measures | Release 1.3 (r49) | Release 1.4 (r55) | Release 1.5 (r57) |
|---|---|---|---|---|
| `tests/clock_skew` | core_clk and ref_clk skew and insertion delay from the source pins, each mode at each corner, from the extracted SPEF, walking through the clock gates | PASS | PASS, every figure as r49's, 3,296 sinks | PASS, every figure as release 1.4's |
| `tests/clock_gates` | the gates and their registers, by clock | PASS, 384 gates, 365 of them core_clk copies | PASS | PASS, 384 gates |
| `tests/utilization` | starting utilization of the floorplan within half a point of 52%, spares counted | PASS, 51.58% | PASS, 51.58% | PASS, 51.58% |
| `tests/scan_shift` | traces the eight chains and shifts four patterns through all of them with fe_clk and ref_clk free-running, stopped low and stopped high | PASS, 3 of 3, 76 spare flops off the chains with every pin tied | PASS, 3 of 3, the three taken flops off the chains with their scan pins tied | PASS, 3 of 3 |
| `tests/four_state` | Icarus, no X or Z on sym_ready, ahb_hreadyout, ahb_hresp or scan_out after reset | PASS | PASS (patched synthesis) | PASS (proof netlist) |
| `tests/sram_timing` | exact latency and codeword spacing at the eight SRAM wrappers | PASS | PASS | PASS |
| `tests/switching` | requirement 6 on the routed netlist with SDF delays, from zero and from seeded start values | PASS, see the targets | PASS, see the targets | PASS, see the targets |
| `tests/spare_cells` | the count of each spare type in every cluster, every input of a free spare tied by a tie cell of its own cluster with at most eight loads, every free output open, every spare LOCKED and do-not-touch; the spares that a change took (`SPARE_USED`) named with their roles, and the spares left in each cluster | PASS, 798 spares and 266 tie cells in 19 clusters | PASS, 15 used, 783 free | PASS, 31 used (16 by release 1.5), 767 free |
| constraint and floorplan checks | the constraint check and the floorplan check (`check-setup`, `check-floorplan`) on the release's legalized placement | not run in r49 (run later on r49's placement: 10 of 10, and 39 of 40, listed) | 10 of 10; 39 of 40, listed (release 1.3's placement) | 10 of 10; 39 of 40, listed (release 1.3's placement) |
| `tests/wire_hold` | every net's wiring and pins outside the change, against the release before | | FAIL, listed: 1 of 41,987 nets moved | FAIL, listed: 5 of 42,008 nets moved outside the 41 of the change |
| `tests/release_base` | the rebuilt final DEF of the release below against its release run's SHA-256 | | PASS on release 1.3 rebuilt from nothing in the release run (r55), as on r49's own DEF (r52) and in r54 | PASS on release 1.4 rebuilt from nothing in the release run (r57), as in the work tree (r56), against r52's SHA-256 |

`tests/switching` starts every flop whose reset is tied high, and the SRAM models' output registers, from a known
value before reset is released (`flop_init.pl`, `FLOP_INIT=0` leaves it out). Icarus starts them from X, and a
register whose output reaches its own input on two paths that meet again keeps that X where the chip resolves it
(see run r44). The RTL run starts them from 0. A flop that lost a reset it should have would then start from 0 and
pass, so `tests/switching/run_start_values.sh` runs the simulation from zero start values and from seeded random
ones (seeds 11 and 12 by default), and passes only when every run's bins equal the model's. A reset of the CODE
register tied off was caught by seed 2 and missed by the zero run. Two seeds try two random start states, not
every one, and sign-off's equivalence check covers a lost reset as well.

## Documents

- [Specification](doc/specification.rst): the design, its budgets, floorplan, clocking and test.
- [Interface](doc/interface.rst): ports, registers, resets, and the outcome wherever requests meet.
- [Design review](doc/design_review.rst): the faults found in the plan and the test or run that covers each.
- [Pin and timing sheet](doc/pin_timing.rst): every port with its place, clock and budget, for the capture block
  and pattern generator, from release 1.5's final database of run r56, whose final DEF the release run r57 built
  again byte for byte (views within 5.5 ps of flat timing).
- [Integration notes](doc/integration.rst): how to place, supply and connect the block.
- [Release history](doc/releases.rst): every release, its runs and its figures beside the release before.
- [Runs](runs/README.rst): every run that decided something.
