# After the clock tree, with clock gates

# Restructure the lowest levels of the gated trees, gate the tree's leaves, buffer the copies' enables, give
# branch-hung registers a leaf and split clock nets over the fanout limit
source [file join [file dirname [info script]] clock_gate_tree.tcl]
source [file join [file dirname [info script]] clock_tree_plan.tcl]
clock_plan_report "after the builder" $::env(CLOCK_GATE_LEAF_CLOCKS)
if {$::env(CLOCK_SOURCE_TRUNKS)} {
  clock_source_trunks sg13g2_buf_16 {ref_clk u_clock_reset.u_core_mux.u_gate_ref/A fe_clk u_clock_reset.u_core_mux.u_gate_fe/A}
}
# Release 1.0's clock round (clock_regroup.tcl) ran on the routed database; here its regrouping of sibling loads
# and its moves of far buffers run on the builder's tree before the gates reach the leaves, with release 1.0's
# settings, so that the gate copies find their taps on the restructured tree.
if {$::env(CLOCK_PLAN_REGROUP)} {
  source [file join [file dirname [info script]] clock_regroup.tcl]
  set block [ord::get_db_block]
  set roots [lmap name $::env(CLOCK_GATE_LEAF_CLOCKS) {$block findNet $name}]
  set changed [clock_regroup $block $roots 250 100 8]
  set moved [clock_move_buffers $block $roots 5 200]
  lappend changed {*}[clock_regroup $block $roots 250 100 8]
  puts "Clock plan: [llength [lsort -unique $changed]] clock nets regrouped, [llength $moved] buffers moved"
  clock_plan_report "after the regrouping" $::env(CLOCK_GATE_LEAF_CLOCKS)
}
if {$::env(CLOCK_PLAN_LEVELS) > 0} {
  clock_plan_rows_apply $::env(CLOCK_GATE_LEAF_CLOCKS) $::env(CLOCK_PLAN_LEVELS) 8 $::env(CLOCK_PLAN_DISTANCE)
  clock_plan_report "after the plan" $::env(CLOCK_GATE_LEAF_CLOCKS)
}
clock_gates_to_leaves
if {[info exists ::env(CLOCK_GATE_RAISE)] && [llength $::env(CLOCK_GATE_RAISE)] == 2} {
  clock_gates_raise [lindex $::env(CLOCK_GATE_RAISE) 0] [lindex $::env(CLOCK_GATE_RAISE) 1]
}
clock_branch_leaves $::env(CLOCK_LEAF_BUFFER)
clock_gate_enable_trees sg13g2_buf_2
clock_fanout_repair
clock_plan_report "with the gates" $::env(CLOCK_GATE_LEAF_CLOCKS)
detailed_placement

source [file join [file dirname [info script]] post_cts.tcl]
