# CUESTA-JTA

CUESTA-JTA is the FEC jitter-tolerance analyzer of a PAM4 error-detector ASIC. It decodes every RS(544,514) or
RS(528,514) codeword of the lane under test, counts corrected symbols, uncorrectable codewords and error bursts
for each of 64 phases of the injected jitter tone in eight two-port 256x32 SRAMs, and carries the pattern
generator's 257-bit bus across the die with a fixed two-cycle latency. It is one flat block in IHP SG13G2 at
137.5 MHz, with an AHB-Lite slave for its registers and bins.

![Placed layout](doc/layout_placed.png)

The design is **not signed off**. It is placed, not yet routed: the clock tree, routing, GDS and the whole
sign-off run are the next stage (see Status).

## Targets and results

Figures name the run that made them (records in [runs/](runs/README.rst)).

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput, RS(544,514) | 136 cycles a codeword | 135.9 | r05 (sign-off bench) |
| Throughput, RS(528,514) | 132 cycles a codeword | 132.0 | r05 |
| Latency to the bins, polled | 265 cycles | 231 | r05 |
| Size | about 30,000 cells | 27,949 logic cells (MULTIPLIERS = 24) | r02 |
| Placed setup slack, slow corner | within 5% of the period (-0.36 ns) at placement | mode_a +0.146 ns, mode_b -0.111 ns | r04 |
| Setup and hold, every mode and corner | no negative slack | not run | |
| Skew, core_clk and ref_clk | 0.6 ns | not run | |
| Insertion delay from either source pin | 2.7 ns | not run | |
| Static IR drop | 3% per rail | not run | |
| Utilization at the start | 52% | 51.8% | r04 floorplan |
| Outline | 1.6:1, long side west-east | 2044.2 x 1277.6 um | r04 floorplan |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | set in the flow; checked by the floorplan check | r04 |

## Using the repository

You need the installed tools: Yosys (with read_slang), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the checks run on every landing (test command): unit benches, `signoff run --only lock,design,bench,mutants`, the flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed database |
| `tb/run_bench.sh [RUN ...]` | the top-level testbench in Verilator, every run or the named ones |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow by stage, each keeping its database under `build/flow/` |
| `make check-place` | the constraint and floorplan checks on the legalized placement |
| `make timing` | slack by clock and corner on the placed database |

`build/` is where every run writes. Make it a link to a folder outside the checkout if you want results to
outlive it.

## Documents

- [Specification](doc/specification.rst): the design, its budgets, floorplan, clocking and test.
- [Interface](doc/interface.rst): ports, registers, resets, and the outcome wherever requests meet.
- [Design review](doc/design_review.rst): the faults found in the plan and the test or run that covers each.
- [Runs](runs/README.rst): every run that decided something.

## Status

Closed: specification, reference model and testbench, RTL of every unit, three-mode constraints, the flow
through placement, mutants and coverage in CI.

Open, each listed in `signoff/pending` with its figure where it has one:

- Clock tree, routing, GDS, and the full sign-off run in mode_a, mode_b and shift.
- Own scripts still to write: skew and insertion delay per mode, clock slew, scan shift through every chain,
  the four-state Icarus run, and the switching simulation on the final netlist.
- Power and IR drop from the workload run.
- Six mutant survivors that no test reaches yet (runs/r05_function_checks.rst).
- Scan shift assumes the tester pulses fe_clk and ref_clk with scan_clk, because the clock mux's synchronizers
  run from those pins and are in the chains.
- `make ci` took 25 minutes in a fresh clone, over the 20-minute aim; the floorplan check's bad-input runs take 7.
