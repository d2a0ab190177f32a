# CUESTA-JTA functional interfaces and crossings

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

# Crossings
# Every crossing is bounded by the period of the clock that captures it, as the mode sets it, with clock latency
# left out. It has no hold check, because the clocks on either side keep no fixed phase.

# Asynchronous resets
# rst_n and ahb_hresetn are asserted at any time and released through a synchronizer in each domain. The shortest
# period bounds them all.
set resets [get_ports {rst_n ahb_hresetn}]
set reset_bound [expr {min($fe_period, $ref_period, $core_period, $hclk_period)}]
set_max_delay -ignore_clock_latency $reset_bound -from $resets -to [all_clocks]
set_false_path -hold -from $resets

# FIFO write side to core_clk
# The write pointer crosses in Gray code, and a word is read only after the pointer has passed its synchronizer.
set fifo_reads [get_cells {u_fifo.g_write_gray_sync* u_fifo.beat_word*}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fe_clk] -to $fifo_reads
set_false_path -hold -from [get_clocks fe_clk] -to $fifo_reads

# FIFO read side to fe_clk
# The read pointer crosses in Gray code, and the core's ready flag is a level through its own synchronizer.
set fifo_writes [get_cells {u_fifo.g_read_gray_sync* u_fifo.u_ready_sync*}]
set_max_delay -ignore_clock_latency $fe_period -from [get_clocks core_clk] -to $fifo_writes
set_false_path -hold -from [get_clocks core_clk] -to $fifo_writes

# MODE and CODE to the source domains
# Both are static levels taken through a synchronizer in each source domain.
set fe_selects [get_cells {u_fifo.u_code_sync* u_clock_reset.u_core_mux.u_fe_mode_sync*}]
set ref_selects [get_cells u_clock_reset.u_core_mux.u_ref_mode_sync*]
set_max_delay -ignore_clock_latency $fe_period -from [get_clocks hclk] -to $fe_selects
set_false_path -hold -from [get_clocks hclk] -to $fe_selects
set_max_delay -ignore_clock_latency $ref_period -from [get_clocks hclk] -to $ref_selects
set_false_path -hold -from [get_clocks hclk] -to $ref_selects

# Core clock mux handshake
# The grant and its acknowledge are levels of a four-phase handshake, each through a synchronizer.
set grant_sync [get_cells u_clock_reset.u_core_mux.u_ref_grant_sync*]
set ack_sync [get_cells u_clock_reset.u_core_mux.u_fe_ack_sync*]
set_max_delay -ignore_clock_latency $ref_period -from [get_clocks fe_clk] -to $grant_sync
set_false_path -hold -from [get_clocks fe_clk] -to $grant_sync
set_max_delay -ignore_clock_latency $fe_period -from [get_clocks ref_clk] -to $ack_sync
set_false_path -hold -from [get_clocks ref_clk] -to $ack_sync

# Bin operations from hclk
# The request and clear toggles pass synchronizers, and the operation fields are held until the request is taken.
set bin_requests [get_cells {u_bins.u_op_req_sync* u_bins.u_clear_req_sync* u_bins.bus_write* u_bins.bus_bank* u_bins.bus_word* u_bins.bus_data*}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to $bin_requests
set_false_path -hold -from [get_clocks hclk] -to $bin_requests

# Results to hclk
# The acknowledge toggles pass synchronizers, the codeword count crosses in Gray code, and the read value is held
# until its acknowledge has been seen.
set bin_results [get_cells {u_ahb.u_op_ack_sync* u_ahb.u_clear_ack_sync* u_ahb.g_cw_sync* u_ahb.ahb_hrdata*}]
set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks core_clk] -to $bin_results
set_false_path -hold -from [get_clocks core_clk] -to $bin_results

# Clock source to hclk
# The ref_clk enable is read back for STATUS through a synchronizer.
set source_sync [get_cells u_ahb.u_source_sync*]
set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks ref_clk] -to $source_sync
set_false_path -hold -from [get_clocks ref_clk] -to $source_sync

# Scan data
# With scan_en low every scan flop takes its functional input, so the checks on its scan input are disabled. The
# chains run across clock domains, and their links would otherwise be timed as crossings. Placement upsizes some
# scan flops, so every drive strength is named.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbp_*]
