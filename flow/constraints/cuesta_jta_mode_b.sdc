# CUESTA-JTA mode B constraints

# Clocks
set fe_period 7.2727
set ref_period 7.2727
set hclk_period 20.0
create_clock -name fe_clk -period $fe_period [get_ports fe_clk]
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Core clock from ref_clk
# It is a combinational copy of ref_clk on the test mux output, so that its latency is traced through the gates and
# never through the falling-edge enable flop.
create_generated_clock -name core_clk -combinational -source [get_ports ref_clk] -master_clock ref_clk \
  [get_pins u_clock_reset.u_core_mux.u_test_mux.u_mux/X]
set core_period $ref_period

# Uncertainty
set_clock_uncertainty -setup 0.22 [get_clocks {fe_clk ref_clk core_clk}]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Functional operation
# test_mode, scan_en and scan_clk are low in functional operation, so the test muxes pass the functional clocks and
# every scan flop ignores its scan input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports {scan_in[*]}]

# Mode B source
# The fe_clk gate stays closed in mode B, so that core_clk comes from ref_clk alone.
set_case_analysis 0 [get_pins u_clock_reset.u_core_mux.u_gate_fe/B]

# Ports, interfaces and crossings
source [file join [file dirname [info script]] cuesta_jta_common.sdc]
source [file join [file dirname [info script]] cuesta_jta_functional.sdc]
