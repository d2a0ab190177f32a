# CUESTA-JTA

CUESTA-JTA is the FEC jitter-tolerance analyzer of a PAM4 error-detector ASIC. It decodes every RS(544,514) or
RS(528,514) codeword of the lane under test, counts corrected symbols, uncorrectable codewords and error bursts
for each of 64 phases of the injected jitter tone in eight two-port 256x32 SRAMs, and carries the pattern
generator's 257-bit bus across the die with a fixed two-cycle latency. It is one flat block in IHP SG13G2 at
137.5 MHz, with an AHB-Lite slave for its registers and bins.

![Routed layout after the ECO, run r24](doc/layout_routed.png)

The design is **not signed off**. Run r24 is the routed database: the flow from synthesis in the frozen outline
(r19) followed by the ECO stage on its routed database. The whole sign-off on it (r25, and r26 with `--record`
once the pending rows named r25's misses) ends with five items open, each in `signoff/pending` with its figure:
the bank 1 SRAM read path in mode_b (-0.089 ns setup), one shift scan link (-0.009 ns hold, fast corner), two
pins over the capacitance limit, one clock pin over 150 ps at the typical corner, two nets over the antenna
ratio after the ECO's routing, and the own clock-tree check (core_clk skew 1.078 ns and insertion 3.065 ns). The
figures below come from commit 9781794's files and name their runs; records are in [runs/](runs/README.rst).

## Targets and results

Timing figures are at the slow corner (1.08 V, 125 C) unless marked.

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput, RS(544,514) | 136 cycles a codeword | 135.9 (bench) | r25 |
| Throughput, RS(528,514) | 132 cycles a codeword | 132.0 (bench) | r25 |
| Latency to the bins, polled | 265 cycles | 231 (bench) | r25 |
| Size | about 30,000 cells | 34,060 cells in the synthesized netlist, 27,402 without buffers and ties, 4,835 registers | r25 |
| Setup, every mode and corner | no negative slack | +0.167 ns (mode_a), -0.089 ns (mode_b, 5 SRAM read paths of bank 1), +17.083 ns (shift) | r25 |
| Hold, every mode and corner | no negative slack | +0.171 (slow), +0.153 (typical), +0.029 ns (fast) in mode_a and mode_b; shift -0.009 ns at the fast corner on one scan link | r25 |
| Skew, core_clk and ref_clk | 0.6 ns | core_clk 1.078 ns, ref_clk 0.185 ns (extracted) | r25 |
| Insertion delay from either source pin | 2.7 ns | core_clk 2.941 ns from fe_clk, 3.065 ns from ref_clk | r25 |
| Static IR drop | 3% per rail | 0.26% (3.1 mV) at 82.2 mW | r25 |
| Utilization at the start | 52% | 52.33% in the floorplan database (52.11% predicted); 57.8% routed | r19, r25 |
| Outline | 1.6:1, long side west-east; die area goal 2,780,000 to 2,820,000 um2 | die 2116.80 x 1323.00 um (2,800,526 um2), core 2096.64 x 1300.32 um | r19 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no signal wire above Metal5; clock nets on Metal4 and Metal5 | r24 |

## Sign-off

`make signoff` builds the routed database, runs the ECO stage on it, writes the GDS, runs `signoff run
signoff/cuesta_jta.toml` with every check in all three modes at every corner, and then the project's own checks
(`tests/run_own_checks.sh`). This session ran the same steps by their own targets in the work folders
`build/flow_r19` and `build/flow_r24`, not `make signoff` from a clean checkout.

Verdict of r25 (whole sign-off on r24): SIGNOFF FAIL on the antenna check alone, with slack, clocks and electrical
open. r26 ran it again on the same files with the pending rows updated and `--record`: **SIGNOFF OPEN** (not
signed off), 25 passed, open antenna, slack, clocks and electrical; `runs/signoff.csv` is r26's.

| Group | Passing in r25 | Open (each in `signoff/pending`) |
|---|---|---|
| Function | lock, design, size, structure, equiv, rtl, gatesim, crossings, bench (17 of 17), coverage (lines 100%, branches 97.8%), mutants (90% and 90%), goals | |
| Timing | corners, parasitics, sdc, constrained, exceptions | slack: -0.089 ns setup (mode_b), -0.009 ns hold (shift, fast); electrical: 2 capacitance pins (307.6 fF for 300, 66.4 fF for 64); clocks: 1 pin at 180.3 ps for 150 at the typical corner |
| Layout | placement, macros, grid, routing (0 violations), drc (0 markers), lvs (10 of 10), power (82.2 mW), ir (0.26%) | antenna: 2 nets rerouted by the ECO (272.5 and 231.8 for 200) |

| Mode | Setup slow | Setup typical | Setup fast | Hold slow | Hold typical | Hold fast |
|---|---|---|---|---|---|---|
| mode_a | +0.167 | +2.075 | +2.665 | +0.171 | +0.153 | +0.029 |
| mode_b | -0.089 | +1.888 | +2.467 | +0.171 | +0.153 | +0.029 |
| shift | +17.083 | +18.114 | +18.707 | +0.171 | +0.153 | -0.009 |

All in ns, r25. The ECO stage's own timing of its result matched these to the picosecond at the slow corner.
The DRC is the kit's main decks: the extra decks are left out, as a release leaves them out for a block of over
10,000 cells (`[decks] extra_rules = false`, noted on every run).

## Own checks

These cover what the sign-off command does not measure. Each one was seen to fail on a bad input
(`run_bad_input.sh` beside it, or the setting named).

| Check | What it does | Result | Run |
|---|---|---|---|
| `tests/clock_skew` | core_clk and ref_clk skew and insertion from the source pins, each mode at each corner, from the extracted SPEF | fails: core_clk skew 1.078 ns (slow) and 0.842 ns (fast) in every mode, insertion 2.941 ns (mode_a) and 3.065 ns (mode_b); latest sinks in the bank 0 and 1 channel; ref_clk 0.185 ns and 1.397 ns pass | r25 |
| `tests/utilization` | utilization of the floorplan and final databases; start within 0.5 point of 52% (r15's 53.58% fails it) | PASS, 52.33% and 57.8% | r25 |
| `tests/scan_shift` | traces the eight chains and shifts four patterns through all of them three times: fe_clk and ref_clk free-running at 132.8125 and 137.5 MHz, stopped low, stopped high | PASS, 3 of 3 cases, 4,833 flops in eight chains with five lockup latches | r25 |
| `tests/four_state` | Icarus, no X or Z on sym_ready, ahb_hreadyout, ahb_hresp, scan_out after reset | PASS on the synthesized netlist | r25 |
| `tests/switching` | requirement 6: 24 MODE switches under traffic on the routed netlist with SDF delays, core_clk pulse monitor, every bin against the model | PASS: 24 switches, all under traffic, shortest core_clk pulses 3.666 ns high and 3.606 ns low, no short or unknown pulse, 2048 counters equal to the model | r25 |
| `tests/sram_timing` | exact latency and codeword spacing at the eight SRAM wrappers over 210 codewords a code | PASS | r25 |

## Using the repository

You need the installed tools: Yosys (with read_slang), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the checks run on every landing (test command), in two lanes side by side: unit benches, the SRAM wrapper timing and `signoff run --only lock,design,bench,coverage,mutants`; and the flow through global placement with its constraint and floorplan checks, then the four-state run, the scan shift on the placed netlist, `signoff run --early` and the floorplan check's bad inputs |
| `make signoff` | the flow to GDS, the ECO stage, the whole sign-off and the own checks |
| `tests/run_own_checks.sh [CHECK ...]` | the own checks on the routed database in `build/flow` |
| `tb/run_bench.sh [RUN ...]` | the top-level testbench in Verilator, every run or the named ones |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow by stage, each keeping its database under `build/flow/` |
| `make eco` | one repair round on the routed database (hold, setup, slew, capacitance, scan_out buffers) with incremental routing, as flow variant `eco`; sign-off, the own checks and the views read its result |
| `make views`, `make pin-table` | the hand-off views (GDS, LEF, netlists, SPEF, mode SDCs, a Liberty model per mode and corner checked against the flat block) and the pin table of the pin and timing sheet; on an existing work folder add `-o` for the eco variant's 6_final.odb and 6_final.gds, since the rules go by dates |
| `make check-place`, `make timing`, `make image-final` | placement checks, slack by clock and corner, the routed layout picture |

`build/` is where every run writes. Make it a link to a folder outside the checkout if you want results to
outlive it.

## RTL freeze

The RTL is frozen at commit c607dc2, which built the routed run r09. After freeze an RTL change needs a reason from
a report, a review or a failing test, written in its commit. One change has followed: commit 2dcecb6 gives the key
solver a copy of its half flag for each coefficient, for the r11 slack report (half flag to discrepancy, -1.723 ns
at the slow corner). The eight banks' own pipeline flops, the other fix that r11 called for, came from synthesis
(each bank kept as a module until mapping), not from the RTL. A second change, commit 41007f1, follows a design review
finding: the core clock mux's control flops take scan_clk in test mode, so shift needs no pulse on fe_clk or
ref_clk (reviewed as the design review describes, findings M1 to M3 in the design review document).

## Documents

- [Specification](doc/specification.rst): the design, its budgets, floorplan, clocking and test.
- [Interface](doc/interface.rst): ports, registers, resets, and the outcome wherever requests meet.
- [Design review](doc/design_review.rst): the faults found in the plan and the test or run that covers each.
- [Pin and timing sheet](doc/pin_timing.rst): every port with its place, clock and budget, for the capture block
  and pattern generator.
- [Integration notes](doc/integration.rst): how to place, supply and connect the block.
- [Runs](runs/README.rst): every run that decided something.

## Open items

The sign-off items are listed in `signoff/pending` with their figures (r25).

- Setup -0.089 ns in mode_b on five SRAM read paths of bank 1. Its SRAM's clock pins hang on a leaf of the late
  branch into the bank 0 and 1 channel (3.1 ns against 1.9 ns at the capture flops). Moving them beside the
  capture flops inside the ECO took the path to +0.19 ns in the ECO's timing, but every form of that edit tried
  stopped the timer with an assertion or failed legalization, so it is not in the flow.
- Hold -0.009 ns on one shift scan link at the fast corner; two pins over the capacitance limit (307.6 and 66.4 fF);
  one clock pin at 180.3 ps at the typical corner; two nets over the antenna ratio after the ECO's routing. No
  second ECO round was run.
- core_clk skew 1.078 ns and insertion 3.065 ns (own check, extracted), against 0.6 and 2.7 ns. The builder's
  branch points that fall inside the SRAM stack are legalized to its edges, so the branches into the bank channels
  cross the SRAMs (a level-4 net of 591 fF, 1.01 ns in one stage). Three attempts are described in the r19 to r26
  record: the stock tree, the SRAM pins hung on register leaves with 60 um clusters (0.38 ns on estimates, 1.07 ns
  extracted), and moving or splitting the displaced buffers (worse on global routes). A tree whose upper levels are
  placed through the central column gap is the next step.
- Mutant survivors with written reasons: 15 and 21 (equivalent), 90 and 92 (the mutated condition cannot occur,
  proofs in runs/r20_mutants.rst), and 11 (core clock mux ref control on an inverted clock), which only a core_clk
  pulse check inside the design sees; the clock unit bench catches it, and the sign-off's design check forbids
  the top-level bench from reaching inside.
- `make signoff` has not been run from a clean checkout on the current files; release 1.0 and `signoff run
  --release` wait for an empty pending list.
- CI: `make ci` in a fresh clone of commit 7a3a16d with an empty HOME passed 10 of 10 in 16 min 23 s, with the two
  lanes side by side and a whole sign-off running beside it (the first clone, at d6f1a24, took 18 min 48 s and
  missed the flow step on the scan enable buffers' supplies, fixed since).
