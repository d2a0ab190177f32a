# CUESTA-JTA

CUESTA-JTA is the FEC jitter-tolerance analyzer of a PAM4 error-detector ASIC. It decodes every RS(544,514) or
RS(528,514) codeword of the lane under test, counts corrected symbols, uncorrectable codewords and error bursts
for each of 64 phases of the injected jitter tone in eight two-port 256x32 SRAMs, and carries the pattern
generator's 257-bit bus across the die with a fixed two-cycle latency. It is one flat block in IHP SG13G2 at
137.5 MHz, with an AHB-Lite slave for its registers and bins.

![Routed layout, run r09](doc/layout_routed.png)

The design is **not signed off**. Run r09 is routed to GDS, and the whole sign-off ran on it in mode_a, mode_b
and shift at every corner; the verdict and every failing item are under Sign-off below and in `signoff/pending`.

## Targets and results

Figures name the run that made them (records in [runs/](runs/README.rst)). Timing figures are at the slow corner
(1.08 V, 125 C) unless marked.

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput, RS(544,514) | 136 cycles a codeword | 135.9 (bench); 136 exactly at the SRAM wrappers over 210 codewords | r11, r12 |
| Throughput, RS(528,514) | 132 cycles a codeword | 132.0 (bench); 132 exactly at the SRAM wrappers | r11, r12 |
| Latency to the bins, polled | 265 cycles | 231 (bench); first SRAM write 203 cycles after the last beat | r11, r12 |
| Size | about 30,000 cells | 30,921 logic cells (38,611 with buffers and ties) in the synthesized netlist; size check passes | r11 |
| Setup, every mode and corner | no negative slack | slow corner -3.022 ns (mode_a), -3.279 ns (mode_b); typical and fast corners and shift pass | r11 |
| Hold, every mode and corner | no negative slack | +0.015 ns (fast corner, every mode) | r11 |
| Skew, core_clk and ref_clk | 0.6 ns | core_clk 0.627 ns (slow), ref_clk 0.198 ns | r12 |
| Insertion delay from either source pin | 2.7 ns | 2.780 ns from fe_clk, 2.870 ns from ref_clk | r12 |
| Static IR drop | 3% per rail | 0.36% (4.3 mV) at 80.1 mW | r11 |
| Utilization at the start | 52% | core sized for 51.8%; 53.5% in the floorplan database; 60.4% routed (sign-off) | r09, r11 |
| Outline | 1.6:1, long side west-east | die 2062.37 x 1288.98 um, core 2041.92 x 1266.30 um | r09 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no signal wire above Metal5 | r09 |

## Sign-off

`make signoff` builds the routed database and GDS from a clean checkout, runs `signoff run
signoff/cuesta_jta.toml` with every check in all three modes at every corner, and then the project's own
checks (`tests/run_own_checks.sh`). Run r11 ran the same sign-off command on r09's database (one whole run and
three `--only` runs on the same files), and r12 the own checks.

Verdict: **not signed off**. The sign-off runs of r11 (the whole run and three `--only` runs on the same
files, records in runs/r11_r12_first_signoff.rst) give:

| Group | Passing | Failing (each in `signoff/pending`) |
|---|---|---|
| Function | lock, design, bench (17 of 17), coverage (lines 100%, branches 97.8%), mutants (27 of 30, 18 of 20), gatesim, equiv, rtl, crossings, structure | |
| Timing | corners, parasitics, sdc, constrained, exceptions | slack: setup at the slow corner -3.022 ns (mode_a), -3.279 ns (mode_b); electrical: slew and capacitance; clocks: one clock pin at 217.9 ps for 150 |
| Layout | placement, macros, grid, routing, lvs, power (80.1 mW), ir (0.36%) | antenna: one net at a ratio of 212.95 for 200; drc had not finished (seven of its nine decks ended with no marker) |

The setup miss comes from synthesis merging the eight banks' identical pipeline flops, so that one flop drives
all eight banks across the die (see the r11 record). Keeping each bank's flops its own is the first change for
the next run: a scratch synthesis with `(* keep_hierarchy *)` on `cuesta_bin_bank` kept 184 flops in every bank
(`(* keep *)` on the signals did not).

## Own checks

These cover what the sign-off command does not measure. Each one was seen to fail on a bad input
(`run_bad_input.sh` beside it, or the setting named).

| Check | What it does | Result | Run |
|---|---|---|---|
| `tests/clock_skew` | core_clk and ref_clk skew and insertion from the source pins, each mode at each corner, from the flow's one extracted SPEF (so the fast corner uses the same wire values) | fails at the slow corner: core_clk skew 0.627 ns, insertion 2.780 ns (mode_a) and 2.870 ns (mode_b); ref_clk skew 0.198 ns; fast corner passes | r12 |
| `tests/utilization` | utilization of the floorplan and final databases; start within 2 points of 52% | PASS, 53.5% and 60.2% | r12 |
| `tests/scan_shift` | traces the eight chains in the netlist and shifts four patterns through all of them | PASS, chains of 569 x 7 and 568 flops, 1,835 bits a chain, no mismatch or X | r12 |
| `tests/four_state` | Icarus, no X or Z on sym_ready, ahb_hreadyout, ahb_hresp, scan_out after reset | PASS on the synthesized netlist (Icarus cannot compile the RTL) | r12 |
| `tests/switching` | requirement 6: 24 MODE switches under traffic on the netlist with SDF delays, core_clk pulse monitor, every bin against the model | fails on r09 with slow-corner SDF: 24 switches, shortest pulses 3.816 ns high and 3.456 ns low (no runt), but 1 of 2048 counters wrong (bank 5, bit 25), in the bank paths that miss setup | r12 |
| `tests/sram_timing` | exact latency and codeword spacing at the eight SRAM wrappers over 210 codewords a code | PASS: first write exactly 203 and 167 cycles after the last beat, spacing exactly 136 and 132 | r12 |

The SDC sets no clock slew limit, so no clock slew script is run.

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

The RTL is frozen at commit c607dc2, which built the routed run r09; the RTL at the head of main is identical to
it. After freeze an RTL change needs a reason from a report, a review or a failing test, written in its commit.
The first such change waiting for a run is a copy of the solver's half flag for each coefficient, which took the
post-tree setup slack of run r10 from -0.469 to -0.008 ns (estimated parasitics).

## Documents

- [Specification](doc/specification.rst): the design, its budgets, floorplan, clocking and test.
- [Interface](doc/interface.rst): ports, registers, resets, and the outcome wherever requests meet.
- [Design review](doc/design_review.rst): the faults found in the plan and the test or run that covers each.
- [Runs](runs/README.rst): every run that decided something.

## Open items

Each is listed in `signoff/pending` with its figure.

- Setup at the slow corner, slew and capacitance: the merged bank pipeline flops (r11).
- core_clk skew 0.627 ns and insertion 2.780 / 2.870 ns, over 0.6 and 2.7 ns (r12); one clock pin over the
  sign-off clock slew limit.
- One antenna violation after the flow's repair loop; the DRC decks' result on r09.
- `make eco` stops in detailed routing (DRT-1010 on the router's own off-grid pin patches read back from the
  database), so the routed database gets no repair round yet.
- runs/signoff.csv (written by sign-off with `--record`) holds r11's size, slack, power and IR figures only.
- Mutant survivors with a written reason and no test: 12 (core reset synchronizer bypass), 15 (scan_out gate
  input), 21 (preload data register inverted at D and Q), 90 and 92 (unreachable without solver back-pressure);
  reasons in runs/r05_function_checks.rst and the r11 record.
- Scan shift assumes the tester pulses fe_clk and ref_clk with scan_clk, because the clock mux's synchronizers
  run from those pins and are in the chains.
- `make ci` took 25 minutes in a fresh clone before this session's added steps (coverage, SRAM wrapper timing,
  four-state run, scan shift), over the 20-minute aim.
