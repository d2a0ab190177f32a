# CUESTA-JTA scan shift and capture constraints

# Clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Source clocks
# In test mode every scan flop runs on scan_clk, the clock mux control included, and the test muxes deselect
# fe_clk and ref_clk, so they reach no register. The tester may let them run or hold them. They are held here by
# case analysis, like hclk, which also drops the gating checks at the core clock mux gates that have no meaning
# while test_mode selects scan_clk.
set_case_analysis 0 [get_ports {fe_clk ref_clk}]

# Uncertainty
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test mode
# test_mode is high for the whole test, so every clock tree runs from scan_clk and the reset synchronizers pass
# rst_n and ahb_hresetn straight through. scan_en is left free, so that shift and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]

# Stopped clock
# hclk drives nothing but its test mux in test mode, and the tester holds it low.
set_case_analysis 0 [get_ports hclk]

# Ports
source [file join [file dirname [info script]] cuesta_jta_common.sdc]

# Tester budgets
# The resets are driven by the tester like every other input, because the reset synchronizers are bypassed.
set tester_inputs [get_ports {sym_data[*] sym_phase[*] sym_first sym_valid pt_in[*] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] rst_n ahb_hresetn scan_en scan_in[*]}]
set_input_delay -clock scan_clk -max 10.0 $tester_inputs
set_input_delay -clock scan_clk -min 0.0 $tester_inputs
set_output_delay -clock scan_clk -max 10.0 [all_outputs]
set_output_delay -clock scan_clk -min 0.0 [all_outputs]
