# CUESTA-JTA

CUESTA-JTA is the FEC jitter-tolerance analyzer of a PAM4 error-detector ASIC. It decodes every RS(544,514) or
RS(528,514) codeword of the lane under test, counts corrected symbols, uncorrectable codewords and error bursts
for each of 64 phases of the injected jitter tone in eight two-port 256x32 SRAMs, and carries the pattern
generator's 257-bit bus across the die with a fixed two-cycle latency. It is one flat block in IHP SG13G2 at
137.5 MHz, with an AHB-Lite slave for its registers and bins. The current release, 1.3, is release 1.2's function
laid out again with 798 spare cells for later metal-only changes, and it is signed off.

<img src="doc/layout_routed_spares_r49.png" alt="Routed layout of release 1.3, run r49, spare clusters marked" width="480">

Release 1.3 routed, run r49, with its 19 spare clusters marked.

## Targets and results

Run r49 built release 1.3 from nothing in a fresh clone of its release commit 7213408 and judged it with `make
signoff`. `signoff run` gave SIGNOFF PASS with 31 checks passed, the run with `--release` gave SIGNOFF PASS, and
all eight own checks passed. Timing figures are at the slow corner (1.08 V, 125 C) unless marked. Fast-corner
figures are estimates, because the SRAM has no -40 C view and its -55 C view stands in (integration notes,
Estimates). Release 1.3 aims at more clock and hold margin than the specification asks, so that a metal-only change
keeps some (specification, A metal-only change).

| Target | Limit, goal or aim | Release 1.3 | Run |
|---|---|---|---|
| Throughput, RS(544,514) | at most 136 cycles a codeword | 135.9 (bench) | r49 |
| Throughput, RS(528,514) | at most 132 cycles a codeword | 132.0 (bench) | r49 |
| Latency to the bins, polled | at most 265 core_clk cycles from a codeword's last beat | 231 (bench) | r49 |
| Size | about 30,000 cells, at most 60,000 | 27,551 cells synthesized, 24,537 of them logic cells | r49 |
| Die area | 2,780,000 to 2,820,000 um2 | 2,800,526 um2 (2116.80 x 1323.00 um) | r49 |
| Ports, pins, pin order and outline | release 1.2's | unchanged (frozen check, 4 of 4) | r49 |
| Setup, every mode and corner | no negative slack, 220 ps uncertainty (600 ps on hclk) | +0.582 ns (mode A), +0.497 ns (mode B), +17.253 ns (shift) | r49 |
| Hold, every mode and corner | no negative slack, 50 ps uncertainty; aim 50 ps at the fast corner | +0.037 ns at the fast corner in every mode, aim missed | r49 |
| Port budgets of the symbol bus, pass-through and AHB | the specification's, at the pins | met in every mode and corner | r49 |
| core_clk skew, every mode | 0.6 ns; aim 0.55 ns | 0.401 ns (0.236 ns fast) | r49 |
| core_clk insertion delay from either source pin | 2.7 ns; aim 2.65 ns | 2.254 ns from fe_clk (mode A), 2.257 ns from ref_clk (mode B) | r49 |
| ref_clk skew | 0.6 ns | 0.140 ns | r49 |
| Static IR drop | at most 3% per rail | 0.18% (2.21 mV) | r49 |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal wire above Metal5 | r49 |
| Power over the workload stream, mode A | at most 70 mW | 67.41 mW | r49 |
| Clock network power | at most 20 mW | 19.05 mW | r49 |
| Starting utilization | 52% within half a point | 51.58%, spares counted | r49 |
| Switching simulation (requirement 6) | at least 20 switches, no core_clk pulse under 3.3 ns, every bin equal to the model | 24 switches under traffic, shortest pulses 3.676 ns high and 3.596 ns low, 0 of 2048 counters differ from zero start values and from seeds 11 and 12 | r49 |

The first three rows come from the testbench's figures, the skew and insertion rows from `tests/clock_skew`, the
utilization from `tests/utilization`, the switching row from `tests/switching`, and the rest from `signoff run`.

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

r49 also rebuilt releases 1.0, 1.1 and 1.2 from nothing, and their final DEFs equal r45's line for line.

## Building and judging a release

You need the installed tools: Yosys (with read_slang), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make signoff` | builds releases 1.1, 1.2 and 1.3 side by side from synthesis (release 1.0 and the release 1.1 ECO in `build/flow`, release 1.2 in `build/gated`, release 1.3 in `build/spares`, each with its closure ECO) and judges releases 1.2 and 1.3 |
| `make signoff-1.3`, `make signoff-1.2` | builds and judges one of them |
| `make signoff-1.1`, `make signoff-1.0` | builds release 1.0 and its closure ECO, then for 1.1 the release 1.1 ECO, and runs the sign-off and own checks of each |
| `make signoff-verdict` | the verdict from the logs in `build/signoff_logs` as they stand |
| `make spares-eco`, `make gated-eco`, `make eco-saturation`, `make eco` | the database alone of release 1.3, 1.2, 1.1 or 1.0 |
| `make own-checks-spares`, `make own-checks-gated`, `make own-checks-saturation`, `tests/run_own_checks.sh [CHECK ...]` | the own checks on the database of release 1.3, 1.2, 1.1 or 1.0 |
| `make views-spares pin-table-spares`, `make views-gated pin-table-gated GATED_VIEWS_RUN=r45`, `make views-saturation`, `make views pin-table` | the hand-off views of release 1.3, 1.2, 1.1 or 1.0 (GDS, LEF, netlists, SPEF, mode SDCs and a Liberty model per mode and corner, each model checked against the flat block) and the tables of the pin and timing sheet |
| `make check-setup-spares check-floorplan-spares`, `make check-spares-fails` | the constraint and floorplan checks on release 1.3's placements, and their bad inputs |
| `make metal-eco`, `make metal-eco-check` | the worked metal-only change on a release 1.3 database, and the comparison of its base layers |
| `make image-spares`, `make image-clock-spares`, `make image-clock-gated`, `make image-clock` | the routed layout and core_clk tree pictures |
| `tb/run_bench.sh [RUN ...]` | the top-level testbench in Verilator, every run or the named ones |
| `tests/mutant_proofs/run.sh` | a property proof (SymbiYosys, abc pdr) that the Chien search is busy only with valid flags, which makes a mutant of the bins' idle term harmless, and the reversed property, which must fail; run by hand, not in CI |

A judged release gets `signoff run` on its configuration (`signoff/cuesta_jta_gated.toml` for release 1.2,
`signoff/cuesta_jta_spares.toml` for release 1.3), a run with `--release`, and all its own checks. Release 1.2 is
frozen against release 1.1's database and release 1.3 against release 1.2's. The plain run passes with SIGNOFF PASS,
or with SIGNOFF OPEN when every failure stands in `signoff/pending`, and the run with `--release` passes with SIGNOFF
PASS alone. An own check that fails is printed as OPEN with its reason when `signoff/pending` has a row for it and
its release (`utilization_gated` is release 1.2's utilization). The target exits 0 only when both runs of each
release pass and every own check passes or is OPEN. Any other failure, a check that did not run, or a row under
which nothing fails makes it exit non-zero. The own checks are judged by `make signoff` apart from the `signoff`
command, so a listed own check does not change the sign-off verdicts. In r49, `make signoff` ran for 5 h 17 min on
eight threads, so it runs outside CI.

`build/` is where every run writes. Make it a link to a folder outside the checkout if you want results to
outlive it.

## Open items

- Hold aim of release 1.3 missed: +0.037 ns at the fast corner in every mode (sign-off, r49) against the aim of 50
  ps, at bank 4's SRAM `B_DIN[8]`. The requirements' limit, no negative slack, is met. The hold round mends the SRAM
  data pins to 0.08 ns in the ECO's own two-corner view before routing, and routing takes 43 ps of it back. A hold
  round that judges those pins on the routed extraction one corner at a time, as sign-off does, has not been
  tried. A metal-only hold fix can take a spare delay cell, which adds 0.31 ns at the fast corner (r50).
- Fanout room for a metal-only change is short in places (design review M4). Within 150 um of its centre, only
  one of the 19 clusters has an fe_clk net with room, two have an hclk net with room, twelve have no reset net
  with room, and five have no scan_en net with room (r49). The procedure uses the spare buffers to split a full
  net, which no run has tried. Only a hold fix with a spare delay cell has been made (r50), on the trial r48 and
  not on the released database. A change that takes a spare flop or splices a chain (M5) has not been made.
  r50's change moved wires of 14 other nets, 11 of them clock trunks, with skew and insertion unchanged within 1
  ps.
- Within 500 um of their clusters' centres, only the solver (405), lower_left (296) and upper_left (251) groups
  hold more spares than the 210 cells of release 1.1's change, and only the solver and lower_left groups more than
  its 27 flops (r49). The fewest are fifo's 126 and ahb's 127. A change of that size elsewhere takes spares from
  further away.
- The floorplan check on release 1.3's legalized placement fails one item (r46, not run on r49's): the
  pass-through stage flop `u_pass_through.west_stage[6]` lies 71.0 um from the west edge against the project's 60
  um, as on release 1.2's r45 placement, so release 1.2's detailed placement moves it. The pass-through's timing
  passes sign-off. The constraint and floorplan checks of release 1.3 came after the release commit and are not
  part of `make signoff`, and neither is `make metal-eco`.
- Release 1.2's starting utilization is 51.04% (r43, r45, r49) against 52% within half a point, because the gates
  remove the enable multiplexers and the outline is release 1.1's. It stands in `signoff/pending` as
  `utilization_gated`, so `make signoff` prints it as OPEN. Both sign-off runs of release 1.2 pass with it, since
  the utilization is an own check.
- Sign-off's rtl check leaves 4 of its 17,342 compare points (three Chien search flags and one more) resting on
  20,000 random cycles rather than a proof, in releases 1.2 and 1.3. Equivalence with the synthesis is a full
  proof.

## Continuous integration

CI runs `make ci`, the checks run on every landing (test command). It runs two lanes side by side and aims at 20
minutes:

- unit benches of the decoder, the bins and the clocks, the SRAM wrapper timing and `signoff run --only
  lock,design,bench,coverage,mutants`, followed by release 1.1's patched copy, its bin engine unit bench and the
  same sign-off groups on `signoff/cuesta_jta_saturation.toml`
- the flow of release 1.0 through global placement, then side by side on that database its constraint and
  floorplan checks, the four-state run, the scan shift on the placed netlist, `signoff run --early`, the floorplan
  check's bad inputs, and the spare cell check with its bad inputs on spares inserted into that placement

`.ci/run` in a fresh clone of commit 40ca748 with an empty HOME and nothing else running passed 15 of 15 in 18 min
57 s, under the 20 minutes with a minute to spare. The flow through global placement takes most of it.

## Own checks

These cover what the sign-off command does not measure. Each one was seen to fail on a bad input
(`run_bad_input.sh` beside it, or the setting named).

| Check | What it measures | Release 1.3 (r49) |
|---|---|---|
| `tests/clock_skew` | core_clk and ref_clk skew and insertion delay from the source pins, each mode at each corner, from the extracted SPEF, walking through the clock gates | PASS |
| `tests/clock_gates` | the gates and their registers, by clock | PASS, 384 gates, 365 of them core_clk copies |
| `tests/utilization` | starting utilization of the floorplan within half a point of 52%, spares counted | PASS, 51.58% |
| `tests/scan_shift` | traces the eight chains and shifts four patterns through all of them with fe_clk and ref_clk free-running, stopped low and stopped high | PASS, 3 of 3, 76 spare flops off the chains with every pin tied |
| `tests/four_state` | Icarus, no X or Z on sym_ready, ahb_hreadyout, ahb_hresp or scan_out after reset | PASS |
| `tests/sram_timing` | exact latency and codeword spacing at the eight SRAM wrappers | PASS |
| `tests/switching` | requirement 6 on the routed netlist with SDF delays, from zero and from seeded start values | PASS, see the targets |
| `tests/spare_cells` | the count of each spare type in every cluster, every input tied by a tie cell of its own cluster with at most eight loads, every output open, every spare LOCKED and do-not-touch | PASS, 798 spares and 266 tie cells in 19 clusters |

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
  and pattern generator, from release 1.3's run r49.
- [Integration notes](doc/integration.rst): how to place, supply and connect the block.
- [Release history](doc/releases.rst): every release, its runs and its figures beside the release before.
- [Runs](runs/README.rst): every run that decided something.
