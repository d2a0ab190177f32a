# CUESTA-JTA

CUESTA-JTA is the FEC jitter-tolerance analyzer of a PAM4 error-detector ASIC. It decodes every RS(544,514) or
RS(528,514) codeword of the lane under test, counts corrected symbols, uncorrectable codewords and error bursts
for each of 64 phases of the injected jitter tone in eight two-port 256x32 SRAMs, and carries the pattern
generator's 257-bit bus across the die with a fixed two-cycle latency. It is one flat block in IHP SG13G2 at
137.5 MHz, with an AHB-Lite slave for its registers and bins.

![Routed layout, run r15](doc/layout_routed.png)

The design is **not signed off**. Run r15 is routed to GDS with no router or antenna violation, and `make
signoff` ran on it end to end (r16), followed by a second whole sign-off run with its configuration errors
fixed (r17). Setup is met in every mode and corner; hold, slew, clock slew and the own clock-tree check are
still open. The verdict and every failing item are under Sign-off below and in `signoff/pending`.

## Targets and results

Figures name the run that made them (records in [runs/](runs/README.rst)). Timing figures are at the slow corner
(1.08 V, 125 C) unless marked.

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput, RS(544,514) | 136 cycles a codeword | 135.9 (bench) | r17 |
| Throughput, RS(528,514) | 132 cycles a codeword | 132.0 (bench) | r17 |
| Latency to the bins, polled | 265 cycles | 231 (bench) | r17 |
| Size | about 30,000 cells | 34,165 cells in the synthesized netlist, 27,534 without buffers and ties, 4,835 registers | r17 |
| Setup, every mode and corner | no negative slack | met: +0.422 ns (mode_a), +0.165 ns (mode_b), +6.183 ns (shift) | r17 |
| Hold, every mode and corner | no negative slack | -0.127 ns (slow), -0.116 ns (fast, 43 endpoints) at SRAM data pins; shift -1.248 ns on scan_en | r17 |
| Skew, core_clk and ref_clk | 0.6 ns | core_clk 0.769 ns (slow), ref_clk 0.136 ns | r16 |
| Insertion delay from either source pin | 2.7 ns | 2.648 ns from fe_clk, 2.733 ns from ref_clk | r16 |
| Static IR drop | 3% per rail | 0.19% (2.2 mV) at 77.9 mW | r17 |
| Utilization at the start | 52% | core sized for 51.9%; 53.6% in the floorplan database; 58.8% routed | r15, r17 |
| Outline | 1.6:1, long side west-east | die 2086.56 x 1304.10 um, core 2066.40 x 1281.42 um | r15 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no signal wire above Metal5; clock nets on Metal4 and Metal5 | r15 |

## Sign-off

`make signoff` builds the routed database and GDS from a clean checkout, runs `signoff run
signoff/cuesta_jta.toml` with every check in all three modes at every corner, and then the project's own
checks (`tests/run_own_checks.sh`). r16 is that command on r15's work folder, run end to end: the final stage and GDS (the stages before
it were already built), the whole sign-off and the own checks. Its sign-off part
ended in SIGNOFF FAIL, because two pending rows (antenna and drc) were left from r11 for checks that now pass, the
record of figures was r11's, and the functional SDC left one scan link timed (below). With those three fixed, r17
ran the whole sign-off again on the same files and recorded its figures in `runs/signoff.csv`.

Verdict of r17: **SIGNOFF OPEN** (not signed off), 26 checks passed, three open:

| Group | Passing | Open (each in `signoff/pending`) |
|---|---|---|
| Function | lock, design, size, structure, equiv, rtl, gatesim, crossings, bench (17 of 17), coverage (lines 100%, branches 97.8%), mutants (90% and 90%), goals | |
| Timing | corners, parasitics, sdc, constrained, exceptions | slack: hold only, at SRAM data pins (-0.127 ns slow, -0.116 ns fast, 43 endpoints) and on scan_en to the FIFO's scan enables in shift (-1.248 ns slow); electrical: 12 pins over the slow-corner slew limit, 3 over 300 fF; clocks: six clock pins over 150 ps at the typical corner (worst 262 ps) |
| Layout | placement, macros, grid, routing, antenna, drc (0 markers), lvs (10 of 10), power (77.9 mW), ir (0.19%) | |

| Mode | Setup slow | Setup typical | Setup fast | Hold slow | Hold typical | Hold fast |
|---|---|---|---|---|---|---|
| mode_a | +0.422 | +2.052 | +2.621 | -0.127 | -0.017 | -0.116 |
| mode_b | +0.165 | +1.841 | +2.401 | -0.127 | -0.017 | -0.116 |
| shift | +6.183 | +14.897 | +18.483 | -1.248 | -0.832 | -0.597 |

All in ns, r17. The DRC is the kit's main decks: the extra decks are left out, as a release leaves them out for a
block of over 10,000 cells (`[decks] extra_rules = false`, noted on every run). On r09 they took over 100 minutes
each; four of the six ended with no marker and two had not ended.

In r16 the mode_a setup figure was -1.996 ns on one endpoint, the chain link from scan_lockup_1 to
`u_pass_through.west_stage[0]`, whose flop placement had upsized to sg13g2_sdfrbp_2: the functional SDC disabled
the scan-input check on sg13g2_sdfrbp_1 only. It now names every drive strength.

## Own checks

These cover what the sign-off command does not measure. Each one was seen to fail on a bad input
(`run_bad_input.sh` beside it, or the setting named).

| Check | What it does | Result | Run |
|---|---|---|---|
| `tests/clock_skew` | core_clk and ref_clk skew and insertion from the source pins, each mode at each corner, from the flow's one extracted SPEF (so the fast corner uses the same wire values) | fails at the slow corner: core_clk skew 0.769 ns in every mode (latest sink an SRAM B_CLK pin), insertion 2.648 ns (mode_a) and 2.733 ns (mode_b); ref_clk skew 0.136 ns; the fast corner passes | r16 |
| `tests/utilization` | utilization of the floorplan and final databases; start within 2 points of 52% | PASS, 53.58% and 58.64% | r16 |
| `tests/scan_shift` | traces the eight chains in the netlist and shifts four patterns through all of them | PASS, 4,833 flops in eight chains with five lockup latches, no mismatch or X | r16 |
| `tests/four_state` | Icarus, no X or Z on sym_ready, ahb_hreadyout, ahb_hresp, scan_out after reset | PASS on the synthesized netlist (Icarus cannot compile the RTL) | r16 |
| `tests/switching` | requirement 6: 24 MODE switches under traffic on the netlist with SDF delays, core_clk pulse monitor, every bin against the model | PASS: 24 switches, all under traffic, shortest core_clk pulses 3.666 ns high and 3.606 ns low, no short or unknown pulse, 2048 counters equal to the model, 20 codewords none lost | r18 |
| `tests/sram_timing` | exact latency and codeword spacing at the eight SRAM wrappers over 210 codewords a code | PASS: first write exactly 203 and 167 cycles after the last beat, spacing exactly 136 and 132 | r16 |

In r16 the switching check read an SDF left in its build folder from r09 and failed on the annotation errors; it
now writes the SDF again whenever the database is newer, and r18 is that check alone on the same database. The
SDC sets no clock slew limit, so no clock slew script is run.

## Using the repository

You need the installed tools: Yosys (with read_slang), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the checks run on every landing (test command): unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the SRAM wrapper timing, the flow through global placement with its constraint and floorplan checks, the four-state run, the scan shift on the placed netlist, and `signoff run --early` |
| `make signoff` | the flow to GDS, the whole sign-off and the own checks |
| `tests/run_own_checks.sh [CHECK ...]` | the own checks on the routed database in `build/flow` |
| `tb/run_bench.sh [RUN ...]` | the top-level testbench in Verilator, every run or the named ones |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow by stage, each keeping its database under `build/flow/` |
| `make eco` | one timing repair round on the routed database (does not complete yet, see Open items) |
| `make check-place`, `make timing`, `make image-final` | placement checks, slack by clock and corner, the routed layout picture |

`build/` is where every run writes. Make it a link to a folder outside the checkout if you want results to
outlive it.

## RTL freeze

The RTL is frozen at commit c607dc2, which built the routed run r09. After freeze an RTL change needs a reason from
a report, a review or a failing test, written in its commit. One change has followed: commit 2dcecb6 gives the key
solver a copy of its half flag for each coefficient, for the r11 slack report (half flag to discrepancy, -1.723 ns
at the slow corner). The eight banks' own pipeline flops, the other fix that r11 called for, came from synthesis
(each bank kept as a module until mapping), not from the RTL.

## Documents

- [Specification](doc/specification.rst): the design, its budgets, floorplan, clocking and test.
- [Interface](doc/interface.rst): ports, registers, resets, and the outcome wherever requests meet.
- [Design review](doc/design_review.rst): the faults found in the plan and the test or run that covers each.
- [Runs](runs/README.rst): every run that decided something.

## Open items

The sign-off items are listed in `signoff/pending` with their figures.

- Hold at the SRAM data pins (r17: -0.116 ns at the fast corner, 43 endpoints; -0.127 ns slow). The flow repaired
  them to +0.1 ns on its estimates; the nets from the write value flops to the B_DIN pins run along the SRAM's
  700 um pin edge and carry the slew misses too (bank 5 B_DIN[1] at 1.79 ns for 0.595 ns).
- Shift hold from scan_en to the FIFO's scan enables (r17: -1.248 ns slow, 11 endpoints). The flow's hold repair
  stopped on it at every stage (RSZ-0064); the cause is not yet found.
- Six clock pins over 150 ps at the typical corner (262 ps at a bank read capture flop).
- core_clk skew 0.769 ns and insertion 2.733 ns from ref_clk at the slow corner (r16), over 0.6 and 2.7 ns; the
  latest sinks are SRAM clock pins.
- scan_out[0..7] have no port buffer in r15 (electrical port_buffers item). The stitcher buffers them from commit
  7311cf2, and the core clock mux group takes its lockup latches along from commit e63397a (r14's clock slew of
  482 ps came from one left at the west edge); neither is in a routed run yet.
- `make eco` stops in detailed routing (DRT-1010 on the router's own off-grid pin patches read back from the
  database), so the routed database gets no repair round.
- Mutant survivors with a written reason and no test: 12 (core reset synchronizer bypass), 15 (scan_out gate
  input), 21 (preload data register inverted at D and Q), 90 and 92 (unreachable without solver back-pressure);
  reasons in runs/r05_function_checks.rst and the r11 record.
- Scan shift assumes the tester pulses fe_clk and ref_clk with scan_clk, because the clock mux's synchronizers
  run from those pins and are in the chains.
- `make ci` took 26 minutes in a fresh clone of commit 8d8b343 (10 steps passed), over the 20-minute aim;
  timing-driven placement takes about nine of them.
