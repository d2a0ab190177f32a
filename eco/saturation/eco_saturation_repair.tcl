# Saturation flag ECO: timing repair from the routed change

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_saturation_route.odb eco_start.sdc
source $::env(SAT_FLOW_SCRIPTS)/eco_common.tcl
set block [ord::get_db_block]

remove_fillers
set before [cell_state $block]
global_route -start_incremental

# Read the extraction of the routed change for each corner
estimate_parasitics -placement
foreach {corner spef} $::env(ECO_PARASITICS) {
  puts "ECO: $spef for the $corner corner"
  read_spef -corner $corner $spef
}
est::set_parasitics_src placement
eco_report_slacks routed

# Find the endpoints of the change
# These are the pins of the new cells and the HRDATA bit that the flag joins. Release paths keep the timing that
# sign-off passed, so their endpoints are left alone.
proc change_endpoint {pin} {
  set name [get_full_name $pin]
  return [expr {[string match eco_sat_* $name] || [string match *update_odd* $name]
                || [string match *update_lost* $name] || [string match u_bins.saturated* $name]
                || [string match u_ahb.u_saturated_sync* $name] || [string match "u_ahb.ahb_hrdata\\\[3\\\]*" $name]}]
}

# Delay the loads of the change that miss hold
# Each round puts one delay cell ahead of every failing endpoint of the change, where its setup slack leaves room.
# The endpoints are read before any slack query, as in the closure ECO, since a setup query can free the paths.
set hold_margin 0.05
set setup_room 1.0
set delay_cell sg13g2_dlygate4sd3_1
set delays 0
for {set round 1} {$round <= 6} {incr round} {
  set endpoints [lmap path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
                              -endpoint_path_count 1] {get_property $path endpoint}]
  set pins {}
  foreach pin $endpoints {
    if {[$pin is_top_level_port] || ![change_endpoint $pin]} {
      continue
    }
    if {[get_property $pin slack_max] < $setup_room} {
      puts "ECO: [get_full_name $pin] has no setup room for a delay"
      continue
    }
    dict set pins [get_full_name $pin] $pin
  }
  if {[dict size $pins] == 0} {
    break
  }
  dict for {name pin} $pins {
    incr delays
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
      -buffer_name eco_sat_hold_delay_$delays -net_name eco_sat_hold_delay_net_$delays
  }
  puts "ECO: round $round delayed [dict size $pins] endpoints"
}
puts "ECO: $delays delay cells"

# Report the change's pins over a slew or capacitance limit
foreach check {-max_slew -max_capacitance} {
  set left {}
  foreach pin [eco_limit_pins $check 0.05] {
    if {[change_endpoint [get_pins $pin]]} {
      lappend left $pin
    }
  }
  puts "ECO: [llength $left] pins of the change within 5% of the $check limit: [lrange $left 0 19]"
}

# Legalise the delay cells and route their nets globally
eco_legalize $block $before
set touched [eco_touched_nets $block $before]
eco_route_globally $block $touched
eco_report_slacks repaired
orfs_write_db $::env(RESULTS_DIR)/6_0_saturation_repair.odb
