# Hold ECO on the routed database

# The repair round mends hold to 0.05 ns on placement estimates, and routing then took some of it: release 1.2 met
# hold at the fast corner by 0.048 ns (r45). This round reads the repair round's extraction and delays every load
# below ECO_HOLD_MARGIN whose setup slack leaves room, so that a later metal-only change finds hold margin.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_repair_routed.odb eco_start.sdc
source [file join [file dirname [info script]] eco_common.tcl]
set block [ord::get_db_block]

remove_fillers
set before [cell_state $block]
global_route -start_incremental

# Read the extracted parasitics of each corner
estimate_parasitics -placement
foreach {corner spef} $::env(ECO_PARASITICS) {
  puts "ECO: $spef for the $corner corner"
  read_spef -corner $corner $spef
}
est::set_parasitics_src placement
eco_report_slacks start
set hold_margin $::env(ECO_HOLD_MARGIN)

# Repair hold to the margin
repair_timing -hold -hold_margin $hold_margin -verbose

# Delay the loads that repair left below the margin
# repair_timing -hold gives up on some endpoints (RSZ-0064). Each one left with setup room gets a delay cell.
set delays 0
set endpoints [lmap path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
                            -endpoint_path_count 1] {get_property $path endpoint}]
foreach pin $endpoints {
  if {[$pin is_top_level_port] || [get_property $pin slack_max] < 1.0} {
    continue
  }
  incr delays
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
    -buffer_name eco_hold_margin_$delays -net_name eco_hold_margin_net_$delays
}
puts "ECO: $delays delay cells after the repair"

# Legalise the new cells and route their nets globally
eco_legalize $block $before
set touched [eco_touched_nets $block $before]
eco_route_globally $block $touched

eco_report_slacks held
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_hold.odb
