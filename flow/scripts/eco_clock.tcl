# Clock tree ECO on the routed database

# The extracted core_clk tree of r24 spread its sinks over 1.08 ns at the slow corner, where global-route
# estimates had given 0.38 ns: nets that reach a bank channel on the other side of an SRAM row detour around the
# row through the side columns or the column gap (clknet_7_105_0: 4,397 um of wire in a 669 um box), and some
# carried up to eight loads over that detour. This stage regroups sibling loads by distance and moves buffers next
# to their loads, so that each detour carries one load, then routes the changed nets. It adds, removes and resizes
# no cell. The repair stage that follows reads this stage's extraction.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] clock_regroup.tcl]
set block [ord::get_db_block]

remove_fillers
set before [cell_state $block]

# Start incremental global routing with the flow's layers
# Clock nets keep to Metal4 and Metal5 as in the flow's global routing.
source $::env(FASTROUTE_TCL)
set_routing_layers -clock Metal4-Metal5
global_route -start_incremental

# Restructure the core clock tree
# Regroup first, since a swap of loads between siblings needs no move; then move the buffers still far from their
# loads, from the lowest level up; then regroup again around the new places; last, give the registers that hang
# on branch nets a leaf.
set root [[[$block findInst u_clock_reset.u_core_mux.u_test_mux.u_mux] findITerm X] getNet]
set min_reach 250
set min_gain 100
set max_fanout 8
set changed [clock_regroup $block [list $root] $min_reach $min_gain $max_fanout]
# Only the buffers that drive up to eight loads move (depth 5 and below: the tree builder's level 4 and 7 buffers).
set moved [clock_move_buffers $block [list $root] 5 200]
lappend changed {*}[clock_regroup $block [list $root] $min_reach $min_gain $max_fanout]
set sinks [clock_sinks_to_leaves $block [list $root] $max_fanout 150]
puts "ECO: [llength [lsort -unique $changed]] clock nets regrouped, [llength $moved] buffers moved,\
  [llength $sinks] sinks moved onto leaves"

# Legalise the moved buffers and route the changed nets globally
eco_legalize $block $before
set touched [eco_touched_nets $block $before]
eco_route_globally $block $touched
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_clock_global.odb
