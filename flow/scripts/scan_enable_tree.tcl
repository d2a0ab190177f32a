# Scan enable tree

# Build a balanced buffer tree on scan_en before repair_design sees the net
# Left to repair_design, the 4,800-load net became a chain of 70 single-strength buffers across the die (r15:
# 31 ns from the port to the last bank flop, 0.12 ns of shift setup slack). Hold repair could then add no
# delay ahead of the FIFO flops near the start of the chain (RSZ-0064, -1.2 ns) without breaking setup at its
# end. Here each level groups at most eight loads by recursive bisection and drives each group from a buffer at
# its centre, so that every scan enable pin sees about the same delay and hold repair can pad any leaf.

set block [ord::get_db_block]
set db [ord::get_db]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 940 "scan_en port or net not found"
}
set root_net [$port getNet]
set group_size 8

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split loads into groups of at most size, across the longer side each time, in proportion to the groups needed
proc split_groups {loads size} {
  set count [llength $loads]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $loads]
  set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_groups [lrange $sorted $cut end] $size]]
}

# Start behind the port's input buffer
set port_loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $port_loads] == 1 && [string match input* [[[lindex $port_loads 0] getInst] getName]]} {
  set root_net [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}

# Collect the loads behind any buffers that placement already put on the net, and remove those buffers
set loads {}
set dead_nets {}
set removed 0
set nets [list $root_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
      }
      foreach pin [$inst getITerms] {
        $pin disconnect
      }
      odb::dbInst_destroy $inst
      if {$out ne "NULL" && $out ne $root_net} {
        lappend dead_nets [$out getName]
      }
      incr removed
      continue
    }
    lassign [iterm_xy $iterm] x y
    lappend loads [list $x $y $iterm]
  }
}
puts "Scan enable tree: [llength $loads] loads on [$root_net getName], $removed buffers removed"
set load_count [llength $loads]

# Build the levels from the leaves up
set level 0
set buffers 0
while {[llength $loads] > $group_size} {
  set master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_2" : ($level == 1 ? "sg13g2_buf_4" : "sg13g2_buf_8")}]]
  set next {}
  foreach group [split_groups $loads $group_size] {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set name "scan_en_tree_${level}_$buffers"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm X] connect $net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    $input connect $root_net
    lappend next [list $x $y $input]
    incr buffers
  }
  puts "Scan enable tree: level $level, [llength $next] buffers of [$master getName] for [llength $loads] loads"
  set loads $next
  incr level
}
puts "Scan enable tree: $load_count loads, $buffers buffers in $level levels"

# Drop the nets of the removed buffers
foreach name [lsort -unique $dead_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Connect the new buffers' supplies
global_connect
