# Clock tree geometry for the tree picture

# Writes one line per SRAM (MACRO x0 y0 x1 y1), per core_clk tree buffer (BUFFER depth x y) and per connection
# from a tree buffer to a load (EDGE depth x0 y0 x1 y1), in micrometres, from the database in TREE_DB to
# TREE_TXT. Leaf connections to registers are left out; each leaf buffer is drawn.
read_db $::env(TREE_DB)
source [file join [file dirname [info script]] clock_regroup.tcl]
set block [ord::get_db_block]
set ::dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  return [format %.1f [expr {$value / $::dbu}]]
}
set out [open $::env(TREE_TXT) w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "MACRO [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}
set mux [$block findInst u_clock_reset.u_core_mux.u_test_mux.u_mux]
if {$mux eq "NULL"} {
  error "clock tree: core clock mux not found"
}
set root [[$mux findITerm X] getNet]
set depths [clock_tree_depths [list $root]]
lassign [clock_regroup_point [$mux findITerm X]] mx my
puts $out "BUFFER 0 [um $mx] [um $my]"
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [dict exists $depths [[$iterm getInst] getName]]} {
    lassign [clock_regroup_point $iterm] x y
    puts $out "EDGE 0 [um $mx] [um $my] [um $x] [um $y]"
  }
}
dict for {name depth} $depths {
  set inst [$block findInst $name]
  set out_term [$inst findITerm X]
  lassign [clock_regroup_point $out_term] x0 y0
  puts $out "BUFFER $depth [um $x0] [um $y0]"
  foreach iterm [[$out_term getNet] getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $depths [[$iterm getInst] getName]]} {
      continue
    }
    lassign [clock_regroup_point $iterm] x1 y1
    puts $out "EDGE $depth [um $x0] [um $y0] [um $x1] [um $y1]"
  }
}
close $out
puts "clock tree: [dict size $depths] buffers written to $::env(TREE_TXT)"
