# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time the routed design from extracted parasitics
proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
extract_routed
puts "ECO start"
report_worst_slack -max
report_worst_slack -min

# Record every cell's master and place
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set before [cell_state $block]

# Repair setup, then hold with a margin
# Fill comes out first so that new and resized cells find room, and global routing runs incrementally around
# the repair so that its estimates cover the changed nets.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.03 -verbose
detailed_placement
check_placement -verbose

# Destroy the wires of every net whose pins changed or moved
# The detailed router keeps existing wires, so such nets are routed again from their new guides.
set after [cell_state $block]
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
# Take along every net on an SRAM pin
# The router's off-grid patches at the SRAM pins read back from the database as non-orthogonal wires (DRT-1010
# on r09's first ECO), so those nets are routed again too.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name inst_state} $before {
  if {![string match sg13g2_fill* [lindex $inst_state 0]] && [$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again, $removed logic cells removed"

# Accept the global router's congestion figure
# Read back from a routed database, the existing detailed wires fill the gcells beyond the router's model, so it
# reports congestion that the detailed router does not meet on the few nets it routes again.
global_route -end_incremental -allow_congestion

# Route the changed nets
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report the result from fresh extraction
extract_routed
puts "ECO end"
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
