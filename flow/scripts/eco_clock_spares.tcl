# Clock ECO of release 1.3

# Release 1.2's round on the latest core_clk sinks runs first (eco_clock_late.tcl), in this session. The earliest
# sinks then get one buffer stage more. On trial t2 of release 1.3 the root beside the core clock mux took the
# insertion delay from ref_clk to 2.379 ns, 0.27 ns under the aim, while ten sinks on two leaf buffers came 0.55 to
# 0.64 ns before the latest (run r47). Only sinks within early_window of the tree's earliest are delayed, and only
# when the tree spans more than skew_target, so the stage costs no insertion delay.
source [file join [file dirname [info script]] eco_clock_late.tcl]

set early_window 0.15
set skew_target 0.5
set stage_cell sg13g2_buf_4
set before [cell_state $block]
global_route -start_incremental

# Delay the earliest sinks
# The sinks that a tree buffer drives directly, registers and SRAM clock pins, within early_window of the tree's
# earliest, move behind a new buffer beside it. Gate copies and buffers on the same net stay where they are.
set delayed 0
if {$latest - $earliest > $skew_target} {
  foreach {name depth} $::depths {
    set inst [$block findInst $name]
    set early {}
    set low 1e9
    set high -1e9
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal] || [regexp {^sg13g2_(buf|inv|slgcp)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e29} {
        continue
      }
      set arrival [expr {$arrival - $::root_arrival}]
      if {$arrival < $earliest + $early_window} {
        lappend early $pin
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
      }
    }
    if {[llength $early] == 0} {
      continue
    }
    lassign [$inst getLocation] x y
    incr delayed
    # insert_buffer appends a number to the names that it is given, so the buffer is taken from its result
    set stage [sta::sta_to_db_inst [insert_buffer -buffer_cell $stage_cell -load_pins $early \
      -buffer_name clock_early_stage_$delayed -net_name clock_early_stage_net_$delayed \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]]
    [[$stage findITerm X] getNet] setSigType CLOCK
    puts [format "ECO: %d sinks of %s (%.3f to %.3f ns) moved behind %s" [llength $early] $name $low $high \
      [$stage getName]]
  }
}
puts "ECO: $delayed clock nets gave their earliest sinks a stage more"

# Legalise the new buffers and route the changed nets globally
eco_legalize $block $before
set touched [eco_touched_nets $block $before]
eco_route_globally $block $touched
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_clock_global.odb
