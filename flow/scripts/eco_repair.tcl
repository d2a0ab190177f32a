# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_clock.odb eco_start.sdc
source [file join [file dirname [info script]] eco_common.tcl]
set block [ord::get_db_block]

remove_fillers
set before [cell_state $block]

# Start incremental global routing ahead of every edit
# Nets that the repairs create before it starts get no guides (seven in an earlier version of this stage).
global_route -start_incremental

# Read the extracted parasitics of each corner
# The repairs then estimate the nets that they change from placement.
estimate_parasitics -placement
foreach {corner spef} $::env(ECO_PARASITICS) {
  puts "ECO: $spef for the $corner corner"
  read_spef -corner $corner $spef
}
est::set_parasitics_src placement
eco_report_slacks start
set start_setup [sta::worst_slack_cmd max]

# Delay the loads that miss hold in the extraction
# repair_timing -hold gives up on some endpoints (RSZ-0064), among them the shift paths from scan_en to the FIFO
# storage flops, and r15's first ECO left the SRAM B_DIN misses unchanged. Each round puts one delay cell ahead of
# the failing loads of a net, where their setup slack leaves room for it, before the general repair.
set hold_margin 0.05
set delay_cell sg13g2_dlygate4sd3_1
set setup_room 1.0
set delays 0
for {set round 1} {$round <= 6} {incr round} {
  # The endpoints are taken from the paths before any slack query: a setup slack query can update the timing and
  # free the path objects (r28 stopped with an assertion in the timer's edge table here).
  set endpoints [lmap path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
                              -endpoint_path_count 1] {get_property $path endpoint}]
  set loads [dict create]
  foreach pin $endpoints {
    if {[$pin is_top_level_port]} {
      continue
    }
    if {[get_property $pin slack_max] < $setup_room} {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict set loads [get_full_name $net] [get_full_name $pin] $pin
  }
  if {[dict size $loads] == 0} {
    break
  }
  dict for {net pins} $loads {
    incr delays
    insert_buffer -buffer_cell $delay_cell -load_pins [dict values $pins] \
      -buffer_name eco_hold_delay_$delays -net_name eco_hold_delay_net_$delays
  }
  puts "ECO: round $round delayed [dict size $loads] nets"
}
puts "ECO: $delays delay cells"

# Repair hold
repair_timing -hold -hold_margin $hold_margin -verbose

# Buffer the scan outputs
# Sign-off wants a buffer between every output port and logic, and scan insertion left the scan_out ports on the
# test-mode gates.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port [get_ports scan_out*] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_1 -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name eco_[string map {[ _ ] {}} $name]_buffer
}

# Hold clock pins to 0.2 ns at the slow corner
# Sign-off limits clock pin slew to 150 ps at the typical corner, which these corners do not load; r21's one miss
# (180 ps) came with about 0.25 ns at the slow corner.
set_max_transition -clock_path 0.2 [all_clocks]

# Buffer the nets over the slew and capacitance limits, or within 5% of them
# On this database repair_design builds its trees from the global routes whatever the parasitics, and the guides
# miss pins on some nets (RSZ-0074). Each data net near a limit gets a strong buffer beside its driver instead.
# r24's repair ended with no miss in its estimates and two capacitance misses once routed (307.6 fF for 300 on a
# write value flop, 66.4 fF for 64 on an SRAM output), so nets within 5% of a limit count too. Clock nets are left
# to the clock round.
set drives 0
set dbu [$block getDbUnitsPerMicron]
foreach check {-max_slew -max_capacitance} {
  set nets [dict create]
  foreach pin_name [eco_limit_pins $check 0.05] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    # The database keeps brackets in names escaped, so the net is converted, not looked up by name
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set nets [get_full_name $net] [list $net $db_net]
  }
  foreach {name objects} $nets {
    lassign $objects net db_net
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    if {!$found} {
      set box [[$driver getInst] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    incr drives
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name eco_drive_buffer_$drives \
      -net_name eco_drive_net_$drives -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  puts "ECO: [dict size $nets] nets buffered for $check"
}
foreach check {-max_slew -max_capacitance} {
  set left [eco_limit_pins $check]
  puts "ECO: [llength $left] pins left over the $check limit: [lrange $left 0 19]"
}

# Repair hold again after the new buffers
repair_timing -hold -hold_margin $hold_margin -verbose

# Recover setup where the repairs cost some, or where it was short from the start
if {[sta::worst_slack_cmd max] < 0.0 || [sta::worst_slack_cmd max] < $start_setup - 0.005} {
  repair_timing -setup -setup_margin 0 -skip_buffering -verbose
}

# Legalise the changed cells and route their nets globally
eco_legalize $block $before
set touched [eco_touched_nets $block $before]
eco_route_globally $block $touched

eco_report_slacks repaired
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_repair.odb
