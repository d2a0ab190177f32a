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
proc change_name {name} {
  return [expr {[string match eco_sat_* $name] || [string match *update_odd* $name]
                || [string match *update_lost* $name] || [string match u_bins.saturated* $name]
                || [string match u_ahb.u_saturated_sync* $name] || [string match "u_ahb.ahb_hrdata\\\[3\\\]*" $name]}]
}
proc change_endpoint {pin} {
  return [change_name [get_full_name $pin]]
}

# Keep the fanout limit on release nets that the change taps
# Many release nets already drive the Liberty limit of eight loads, and the change adds one (the bank's selects and
# candidates of the old bit 0). Such a net gets a buffer that takes the change's loads and the release load with the
# most setup slack, so that the net keeps eight.
set fanout_limit 8
set splits 0
set tapped [dict create]
foreach cell [get_cells *] {
  set cell_name [get_full_name $cell]
  if {![change_name $cell_name] || [string match u_ahb.ahb_hrdata* $cell_name]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {CLK RESET_B}} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set tapped [get_full_name $net] $net
    }
  }
}
dict for {name net} $tapped {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $ports] <= $fanout_limit} {
    continue
  }
  set change_loads {}
  set release_load ""
  set release_slack ""
  foreach load $loads {
    if {[change_endpoint $load]} {
      lappend change_loads $load
    } else {
      set slack [get_property $load slack_max]
      if {$release_load eq "" || $slack > $release_slack} {
        set release_load $load
        set release_slack $slack
      }
    }
  }
  if {$release_load eq "" || [llength $change_loads] == 0} {
    puts "ECO: $name drives [llength $loads] loads and cannot be split"
    continue
  }
  incr splits
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [concat $change_loads [list $release_load]] \
    -buffer_name eco_sat_fanout_buffer_$splits -net_name eco_sat_fanout_net_$splits
  puts [format "ECO: %s split, the change's %d loads and %s (setup slack %.3f ns) behind a buffer" $name \
          [llength $change_loads] [get_full_name $release_load] $release_slack]
}
puts "ECO: $splits release nets split for the fanout limit"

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

# Buffer the change's nets over a slew or capacitance limit, or within 5% of one
# A 4-input NOR or NAND of the all-ones test can drive a few hundred micrometres to the bank's term flop (2.62 ns
# for a limit of 2.51 on bank 6 in the first round). Such a net gets a buffer beside its driver. A release net gets
# one only where it is over the slew limit, which no release net was before the change: the ECO's routing can
# lengthen a neighbour (bank 5's B_ADDR[0] read 0.62 ns for 0.60 after the first round). Release nets near a
# capacitance limit keep what sign-off passed.
set dbu [$block getDbUnitsPerMicron]
set drives 0
set over [eco_limit_pins -max_slew]
foreach check {-max_slew -max_capacitance} {
  set nets [dict create]
  foreach pin_name [eco_limit_pins $check 0.05] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    if {![change_name [[$driver getInst] getName]] && ($check ne "-max_slew" || [lsearch -exact $over $pin_name] < 0)} {
      puts "ECO: $pin_name near the $check limit is on a release net, left as it is"
      continue
    }
    dict set nets [get_full_name $net] [list $net $driver]
  }
  dict for {name objects} $nets {
    lassign $objects net driver
    set box [[$driver getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr drives
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name eco_sat_drive_buffer_$drives \
      -net_name eco_sat_drive_net_$drives -location [list $x $y]
  }
  puts "ECO: [dict size $nets] nets buffered for $check"
}

# Legalise the new cells and route their nets globally
eco_legalize $block $before
set touched [eco_touched_nets $block $before]
eco_route_globally $block $touched
eco_report_slacks repaired
orfs_write_db $::env(RESULTS_DIR)/6_0_saturation_repair.odb
