# Timing repair after the clock tree

# Hang the SRAM clock pins on the register tree
source [file join [file dirname [info script]] sram_clock_pins.tcl]
sram_clock_attach

# Read the SDC again now that the tree exists, so that port budgets count from the real clock
# arrival, then repair setup and hold at both corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source [file join [file dirname [info script]] remove_buffer_chains.tcl]
remove_buffer_chains
detailed_placement
estimate_parasitics -placement
repair_timing_helper

# Drop the chains that this repair strung, and recover setup without new buffers
# r10's repair strung another 34 rebuffer cells on a bank's forwarding path, leaving it 0.9 ns short.
remove_buffer_chains
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_buffering -setup_margin 0 -repair_tns 100 -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
