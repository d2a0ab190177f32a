# Timing repair after the clock tree

# Read the SDC again now that the tree exists, so that port budgets count from the real clock
# arrival, then repair setup and hold at both corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source [file join [file dirname [info script]] remove_buffer_chains.tcl]
remove_buffer_chains
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
