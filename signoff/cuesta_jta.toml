# CUESTA-JTA sign-off configuration

include = "signoff/cuesta_jta.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/cuesta_jta/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/cuesta_jta/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/cuesta_jta/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "mode_a"
sdc = ["flow/constraints/cuesta_jta_mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc = ["flow/constraints/cuesta_jta_mode_b.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/cuesta_jta_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "AHB-Lite signals that a register slave with single transfers has no use for"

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

[power]
mode = "mode_a"
