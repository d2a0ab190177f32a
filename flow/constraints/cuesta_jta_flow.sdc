# CUESTA-JTA place-and-route constraints

# Clocks
# fe_clk takes its mode B period, the shorter of its two, so that one run serves both modes.
create_clock -name fe_clk -period 7.2727 [get_ports fe_clk]
create_clock -name ref_clk -period 7.2727 [get_ports ref_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Core clock
# core_clk is a combinational copy of fe_clk on the test mux output, so that its latency is traced through the gates
# and never through the enable flops. The tree builder stops (CTS-0114) on two generated clocks on one pin, so the
# ref_clk and scan_clk copies are added only once the tree is built, for the repair of mode B and shift paths.
set core_pin [get_pins u_clock_reset.u_core_mux.u_test_mux.u_mux/X]
create_generated_clock -name core_clk -combinational -source [get_ports fe_clk] -master_clock fe_clk $core_pin
if {$tree_built} {
  create_generated_clock -name core_clk_ref -combinational -add -source [get_ports ref_clk] -master_clock ref_clk $core_pin
  create_generated_clock -name core_clk_scan -combinational -add -source [get_ports scan_clk] -master_clock scan_clk $core_pin
  set core_clocks [get_clocks {core_clk core_clk_ref}]
  set scan_clocks [get_clocks {scan_clk core_clk_scan}]
} else {
  set core_clocks [get_clocks core_clk]
  set scan_clocks [get_clocks scan_clk]
}
set functional_clocks [concat [get_clocks {fe_clk ref_clk hclk}] $core_clocks]

# Exclusive clocks
# The core clock mux drives one source at a time, and test_mode is static, so the scan clocks never meet the
# functional ones.
if {$tree_built} {
  set_clock_groups -name core_sources -logically_exclusive -group [get_clocks core_clk] -group [get_clocks core_clk_ref]
}
set_clock_groups -name test_clocks -logically_exclusive -group $scan_clocks -group $functional_clocks

# Uncertainty
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Tree latency
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Symbol bus
set symbol_inputs [get_ports {sym_data[*] sym_phase[*] sym_first sym_valid}]
set_input_delay -clock fe_clk -max 3.3 $symbol_inputs
set_input_delay -clock fe_clk -min 0.5 $symbol_inputs
set_output_delay -clock fe_clk -max 3.6 [get_ports sym_ready]
set_output_delay -clock fe_clk -min 0.0 [get_ports sym_ready]

# Pass-through
set_input_delay -clock ref_clk -max 3.3 [get_ports {pt_in[*]}]
set_input_delay -clock ref_clk -min 0.3 [get_ports {pt_in[*]}]
set_output_delay -clock ref_clk -max 3.3 [get_ports {pt_out[*]}]
set_output_delay -clock ref_clk -min 0.0 [get_ports {pt_out[*]}]

# AHB-Lite
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay -clock hclk -max 10.0 $bus_inputs
set_input_delay -clock hclk -min 0.0 $bus_inputs
set_output_delay -clock hclk -max 9.0 $bus_outputs
set_output_delay -clock hclk -min 0.0 $bus_outputs

# Tester budgets
# The tester drives every data input and samples every output on scan_clk. The resets, test_mode and scan_en are
# timed only here, so that their shift and capture paths get hold repair.
set tester_inputs [get_ports {sym_data[*] sym_phase[*] sym_first sym_valid pt_in[*] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] rst_n ahb_hresetn test_mode scan_en scan_in[*]}]
set_input_delay -clock scan_clk -max 10.0 -add_delay $tester_inputs
set_input_delay -clock scan_clk -min 0.0 -add_delay $tester_inputs
set_output_delay -clock scan_clk -max 10.0 -add_delay [all_outputs]
set_output_delay -clock scan_clk -min 0.0 -add_delay [all_outputs]

# Crossings
# Every crossing is bounded by the period of the clock that captures it, with clock latency left out. It has no hold
# check, because the clocks on either side keep no fixed phase. fe_clk, ref_clk and the core clocks share one period.
set fast_period 7.2727
set hclk_period 20.0

# FIFO write side to core_clk
# The write pointer crosses in Gray code, and a word is read only after the pointer has passed its synchronizer.
set fifo_reads [get_cells {u_fifo.g_write_gray_sync* u_fifo.beat_word*}]
set_max_delay -ignore_clock_latency $fast_period -from [get_clocks fe_clk] -to $fifo_reads
set_false_path -hold -from [get_clocks fe_clk] -to $fifo_reads

# FIFO read side to fe_clk
# The read pointer crosses in Gray code, and the core's ready flag is a level through its own synchronizer.
set fifo_writes [get_cells {u_fifo.g_read_gray_sync* u_fifo.u_ready_sync*}]
set_max_delay -ignore_clock_latency $fast_period -from $core_clocks -to $fifo_writes
set_false_path -hold -from $core_clocks -to $fifo_writes

# MODE and CODE to the source domains
# Both are static levels taken through a synchronizer in each source domain.
set selects [get_cells {u_fifo.u_code_sync* u_clock_reset.u_core_mux.u_fe_mode_sync* u_clock_reset.u_core_mux.u_ref_mode_sync*}]
set_max_delay -ignore_clock_latency $fast_period -from [get_clocks hclk] -to $selects
set_false_path -hold -from [get_clocks hclk] -to $selects

# Core clock mux handshake
# The grant and its acknowledge are levels of a four-phase handshake, each through a synchronizer.
set grant_sync [get_cells u_clock_reset.u_core_mux.u_ref_grant_sync*]
set ack_sync [get_cells u_clock_reset.u_core_mux.u_fe_ack_sync*]
set_max_delay -ignore_clock_latency $fast_period -from [get_clocks fe_clk] -to $grant_sync
set_false_path -hold -from [get_clocks fe_clk] -to $grant_sync
set_max_delay -ignore_clock_latency $fast_period -from [get_clocks ref_clk] -to $ack_sync
set_false_path -hold -from [get_clocks ref_clk] -to $ack_sync

# Bin operations from hclk
# The request and clear toggles pass synchronizers, and the operation fields are held until the request is taken.
set bin_requests [get_cells {u_bins.u_op_req_sync* u_bins.u_clear_req_sync* u_bins.bus_write* u_bins.bus_bank* u_bins.bus_word* u_bins.bus_data*}]
set_max_delay -ignore_clock_latency $fast_period -from [get_clocks hclk] -to $bin_requests
set_false_path -hold -from [get_clocks hclk] -to $bin_requests

# Results to hclk
# The acknowledge toggles pass synchronizers, the codeword count crosses in Gray code, and the read value is held
# until its acknowledge has been seen.
set bin_results [get_cells {u_ahb.u_op_ack_sync* u_ahb.u_clear_ack_sync* u_ahb.g_cw_sync* u_ahb.ahb_hrdata*}]
set_max_delay -ignore_clock_latency $hclk_period -from $core_clocks -to $bin_results
set_false_path -hold -from $core_clocks -to $bin_results

# Clock source to hclk
# The ref_clk enable is read back for STATUS through a synchronizer.
set source_sync [get_cells u_ahb.u_source_sync*]
set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks ref_clk] -to $source_sync
set_false_path -hold -from [get_clocks ref_clk] -to $source_sync

# Scan data
# The scan flops are swapped in by the floorplan step. Their scan inputs are timed on the scan clocks alone, because
# a chain link between two functional domains carries no functional data.
set scan_data [get_pins -quiet */SCD]
if {[llength $scan_data]} {
  set_false_path -from $functional_clocks -to $scan_data
}
