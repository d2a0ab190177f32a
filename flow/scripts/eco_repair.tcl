# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source [file join [file dirname [info script]] eco_common.tcl]
set block [ord::get_db_block]

# Record each cell's master, place and nets
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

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
  set loads [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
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

# Buffer the nets over the slew and capacitance limits
# On this database repair_design builds its trees from the global routes whatever the parasitics, and the guides
# miss pins on some nets (RSZ-0074). Each net over a limit gets a strong buffer at its driver instead.
set drives 0
foreach check {-max_slew -max_capacitance} {
  set nets [dict create]
  foreach pin_name [eco_limit_pins $check] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    dict set nets [get_full_name $net] $net
  }
  foreach net [dict values $nets] {
    incr drives
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name eco_drive_buffer_$drives \
      -net_name eco_drive_net_$drives
  }
  puts "ECO: [dict size $nets] nets buffered for $check"
}
set slews [llength [eco_limit_pins -max_slew]]
puts "ECO: $slews slew and [llength [eco_limit_pins -max_capacitance]] capacitance misses left"

# Repair hold again after the new buffers
repair_timing -hold -hold_margin $hold_margin -verbose

# Recover setup where the repairs cost some, or where it was short from the start
if {[sta::worst_slack_cmd max] < 0.0 || [sta::worst_slack_cmd max] < $start_setup - 0.005} {
  repair_timing -setup -setup_margin 0 -skip_buffering -verbose
}

# Legalise new and resized cells only
# Unchanged cells are locked for the placer, so that their wires stay valid.
set after [cell_state $block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [dict get $after $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Collect the nets whose pins changed or moved
# A cell that only got a new net on one pin, such as a flop behind a new delay cell, keeps the wires of its other
# pins, its clock among them.
set after [cell_state $block]
set touched [dict create]
set added 0
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  set nets [lindex $state 3]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lrange [dict get $before $name] 0 2] ne [lrange $state 0 2]} {
    lappend nets {*}[lindex [dict get $before $name] 3]
  } else {
    set nets {}
    foreach old_net [lindex [dict get $before $name] 3] new_net [lindex $state 3] {
      if {$old_net ne $new_net} {
        lappend nets $old_net $new_net
      }
    }
  }
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net_name ne "" && $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched $net_name $net
    }
  }
}
set removed 0
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
    foreach net_name [lindex $state 3] {
      set net [$block findNet $net_name]
      if {$net_name ne "" && $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched $net_name $net
      }
    }
  }
}
set destroyed [eco_destroy_wires [dict values $touched]]
puts "ECO: $added cells added, $removed removed, [dict size $touched] nets touched, $destroyed wires destroyed"

# Connect one pin of each touched net again
# The global router reroutes only the nets that change while it runs incrementally, and the repairs ran before.
foreach net [dict values $touched] {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}

# Route the touched nets globally
# Read back from a routed database, the detailed wires fill the gcells beyond the router's model, so it reports
# congestion that the detailed router does not meet on the few nets it routes again.
global_route -end_incremental -allow_congestion

# Check that every touched or new net has guides
proc unguided_nets {block} {
  set missing {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
      lappend missing $net
    }
  }
  return $missing
}
set missing [unguided_nets $block]
if {[llength $missing]} {
  puts "ECO: [llength $missing] nets without wires or guides, routed globally again: [lmap net [lrange $missing 0 9] {$net getName}]"
  global_route -start_incremental
  foreach net $missing {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion
  set missing [unguided_nets $block]
  if {[llength $missing]} {
    utl::error FLW 960 "[llength $missing] nets still have neither wires nor guides: [lmap net [lrange $missing 0 9] {$net getName}]"
  }
}

eco_report_slacks repaired
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_repair.odb
