# CUESTA-JTA sign-off limits, from the specification's targets

kind = "block"
kit = "ihp-sg13g2"

# Planned size: about 30,000 cells, held here as a ceiling of twice that
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
# Signals on Metal1 to Metal5; Metal5 and TopMetal1 carry the grid; TopMetal2 belongs to the chip
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode. The first entry that names a clock and a mode binds.

[[timing.clock]]
name = ["scan_clk"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["hclk"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["ref_clk"]
modes = ["mode_a"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
# Mode A runs fe_clk, and core_clk from it, at 132.8125 MHz
name = ["*"]
modes = ["mode_a"]
period_ns = 7.5294
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
# Mode B runs ref_clk, fe_clk up to 137.5 MHz, and core_clk from ref_clk
name = ["*"]
modes = ["mode_b"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
# Scan shift and capture run every tree from scan_clk at 25 MHz
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Port budgets at the pins, by interface and mode

[[timing.port]]
# Symbol bus: valid 3.3 ns after the fe_clk edge until 0.5 ns after the next; sym_ready due 3.6 ns before the edge
name = ["sym_*"]
modes = ["mode_a", "mode_b"]
input_ns = [0.5, 3.3]
output_ns = [0.0, 3.6]
against = "pin"

[[timing.port]]
# Pass-through on ref_clk: arrives 3.3 ns after the edge, 0.3 ns earliest; due 3.3 ns before the edge
name = ["pt_in*", "pt_out*"]
modes = ["mode_a", "mode_b"]
input_ns = [0.3, 3.3]
output_ns = [0.0, 3.3]
against = "pin"

[[timing.port]]
# AHB-Lite on hclk: inputs 10 ns after the edge; outputs due 9 ns before it
name = ["ahb_*"]
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]
against = "pin"

[[timing.port]]
# Tester budgets in shift, on scan_clk
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput and latency from the testbench's FIGURE lines

[[goal]]
# One codeword per 136 cycles for RS(544,514)
figure = "bench_max_cw_cycles_544"
max = 136

[[goal]]
# One codeword per 132 cycles for RS(528,514)
figure = "bench_max_cw_cycles_528"
max = 132

[[goal]]
# At most 265 core_clk cycles from a codeword's last beat to its bins updated
figure = "bench_max_bin_latency"
max = 265

# Outline, frozen with the RTL: 52% starting utilization of the scan-inserted floorplan (cells and macros
# 1,418,759 um2), 1.6:1, long side west-east, about 2,117 x 1,323 um
[[goal]]
figure = "die_area_um2"
min = 2780000
max = 2820000
