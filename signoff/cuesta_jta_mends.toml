# CUESTA-JTA release 1.5 sign-off configuration: the clear after a cut codeword and the slave's reset crossings as a
# metal-only change on release 1.4

include = "signoff/cuesta_jta.limits.toml"
design = "build/eco_mends/design_from_root.json"
patience = 3

[files]
synth = "build/mends/results/ihp-sg13g2/cuesta_jta/mends_synth/1_2_yosys_merged.v"
odb = "build/mends/results/ihp-sg13g2/cuesta_jta/mends/6_final.odb"
gds = "build/mends/results/ihp-sg13g2/cuesta_jta/mends/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "mode_a"
sdc = ["build/uncorrectable_layout_constraints/cuesta_jta_mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc = ["build/uncorrectable_layout_constraints/cuesta_jta_mode_b.sdc"]

[[mode]]
name = "shift"
sdc = ["build/uncorrectable_layout_constraints/cuesta_jta_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "AHB-Lite signals that a register slave with single transfers has no use for; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the slave treats NONSEQ and SEQ alike"

[[allow]]
what = "unread_input"
names = ["sym_phase[0]", "sym_phase[1]"]
reason = "the bins are 64 phases wide, so the two lowest phase bits are dropped"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis"

# The kit's extra DRC decks are left out, as a release leaves them out for a block of over 10,000 cells. On r09
# they ran for over 100 minutes each; four of the six ended with no marker and two had not ended.
[decks]
extra_rules = false

[power]
# Power is taken over the sustained RS(544,514) stream of the workload run, not its reset and final bin reads
mode = "mode_a"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.clear_req_toggle", "u_ahb.op_req_toggle", "u_bins.clear_ack_toggle", "u_bins.op_ack_toggle",
        "u_ahb.code_select", "u_ahb.mode_select", "u_bins.core_ready", "u_bins.cw_count_gray",
        "u_fifo.read_gray", "u_fifo.write_gray", "u_clock_reset.u_core_mux.ref_enable", "u_bins.saturated",
        "u_clock_reset.u_core_mux.fe_grant", "u_clock_reset.u_core_mux.ref_ack"]
reason = "request and acknowledge toggles, Gray-coded FIFO pointers and codeword count, static MODE and CODE, the ready level, the clock mux handshake (the core source flag, which synthesis merges with the ref_clk enable) and the saturation flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_clock_reset.u_hclk_bus_reset_sync.release_stage"]
modes = ["mode_a", "mode_b"]
reason = "asynchronous assertion, release through a two-flop reset synchronizer in hclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_core_reset_sync.release_stage", "u_clock_reset.u_fe_reset_sync.release_stage",
      "u_clock_reset.u_hclk_core_reset_sync.release_stage"]
modes = ["mode_a", "mode_b"]
reason = "release through a two-flop reset synchronizer in each domain, with asynchronous assertion in fe_clk and core_clk; in hclk the first stage is cleared at once and the second takes that at the next edge, because the slave's bus flops, which ahb_hresetn resets, read that copy"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_core_mux.u_fe_run_sync.sync_stage", "u_clock_reset.u_core_mux.u_ref_run_sync.sync_stage"]
modes = ["mode_a", "mode_b"]
reason = "the clock mux takes rst_n as data through a plain synchronizer in each source domain, so that an enable never falls while its source is high"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.op_write", "u_ahb.op_counter", "u_ahb.op_wdata", "u_ahb.op_bin"]
to = ["u_bins.bus_write", "u_bins.bus_word", "u_bins.bus_data", "u_bins.bus_bank"]
reason = "operation fields held by the bus side from the request toggle until its acknowledge, taken in core_clk after the toggle's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bins.op_rdata"]
to = ["u_ahb.ahb_hrdata"]
reason = "read value held by the core until the acknowledge toggle has passed its synchronizer into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
to = ["u_fifo.beat_data", "u_fifo.beat_phase", "u_fifo.beat_first", "u_fifo.beat_code"]
reason = "FIFO words, read only after the write pointer has passed its synchronizer into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["spare_lower_left_1_sdfrbp_1_38"]
reason = "STATUS.UNCORRECTABLE's flag, the spare flop that holds u_bins.uncorrectable, through a two-flop synchronizer of spare flops into hclk, as the saturation flag"

# Metal-only change on release 1.4
# Release 1.5 takes spare cells of release 1.4's database and changes only wires and vias.

[frozen]
start = "build/uncorrectable/results/ihp-sg13g2/cuesta_jta/uncorrectable/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "release 1.5 is a metal-only change on release 1.4's released database: its cells, their places and the fill are release 1.4's, and no signal may use the top metals"

# Goals of the metal-only change
# The change takes spares and adds, removes, resizes or moves no cell. Its nets rerouted are at most twice the
# estimate in the specification (45, release 1.5 metal-only change).

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 90

# Power goals of release 1.2, over the same window as release 1.4's figures (67.42 and 19.06 mW, r55)

[[goal]]
figure = "power_mw"
max = 70.0

[[goal]]
figure = "clock_power_mw"
max = 20.0
