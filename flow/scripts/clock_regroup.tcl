# Regroup clock loads among sibling tree buffers

# The tree builder clusters each level's loads before it places their driver, and its drivers inside or beside the
# SRAM columns are legalized to the columns' edges. Some level 4 and level 7 buffers then sit on the far side of a
# column from their loads, while a sibling on the same input net sits beside them: in r24, clkbuf_4_7_0 (north of
# bank 1) drove eight buffers 340 um further north, with 0.63 ns on the wire at the slow corner, and its sibling
# clkbuf_4_6_0 drove buffers south of it. The loads of siblings are pooled and given back, each to the sibling
# nearest it, with no buffer added, moved or resized. Each sibling keeps at least one load and at most the kit's
# fanout of 8, and a parent net changes only where its bounding boxes shrink by more than min_gain um.

# Farthest load from a driver, in micrometres, Manhattan
proc clock_regroup_reach {driver loads dbu} {
  lassign $driver x0 y0
  set reach 0
  foreach load $loads {
    lassign $load x y
    set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
  }
  return [expr {$reach / double($dbu)}]
}

# Centre of an instance terminal's first pin box
proc clock_regroup_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [list $x $y]
}

# Cost of an assignment: the sum of the squares of each sibling's reach
# A wire's delay grows with the square of its length, so one long reach costs more than two short ones.
proc clock_regroup_cost {drivers assignment points} {
  set cost 0.0
  foreach driver $drivers loads $assignment {
    set reach [clock_regroup_reach $driver [lmap load $loads {dict get $points $load}] 1]
    set cost [expr {$cost + $reach * $reach}]
  }
  return $cost
}

# Improve an assignment by moving single loads and swapping pairs until no step lowers the cost
proc clock_regroup_improve {drivers assignment points max_fanout} {
  set cost [clock_regroup_cost $drivers $assignment $points]
  set count [llength $drivers]
  while {1} {
    set best_cost $cost
    set best ""
    for {set i 0} {$i < $count} {incr i} {
      foreach load [lindex $assignment $i] {
        for {set j 0} {$j < $count} {incr j} {
          if {$i == $j} {
            continue
          }
          # Move
          if {[llength [lindex $assignment $i]] > 1 && [llength [lindex $assignment $j]] < $max_fanout} {
            set trial $assignment
            lset trial $i [lsearch -all -inline -not -exact [lindex $trial $i] $load]
            lset trial $j [concat [lindex $trial $j] [list $load]]
            set trial_cost [clock_regroup_cost $drivers $trial $points]
            if {$trial_cost < $best_cost} {
              set best_cost $trial_cost
              set best $trial
            }
          }
          # Swap
          foreach other [lindex $assignment $j] {
            set trial $assignment
            lset trial $i [concat [lsearch -all -inline -not -exact [lindex $trial $i] $load] [list $other]]
            lset trial $j [concat [lsearch -all -inline -not -exact [lindex $trial $j] $other] [list $load]]
            set trial_cost [clock_regroup_cost $drivers $trial $points]
            if {$trial_cost < $best_cost} {
              set best_cost $trial_cost
              set best $trial
            }
          }
        }
      }
    }
    if {$best eq ""} {
      return $assignment
    }
    set assignment $best
    set cost $best_cost
  }
}

# Regroup the loads under every parent net of the named clock trees
# Returns the names of the nets whose loads changed. Only buffers that the tree builder made (clkbuf_*) count as
# siblings; their loads may be buffers, dummy loads or sinks.
proc clock_regroup {block root_nets min_reach_um min_gain_um max_fanout} {
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set queue $root_nets
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set siblings {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [$inst findITerm X]
        if {[$out getNet] ne "NULL"} {
          lappend siblings $inst
          lappend queue [$out getNet]
        }
      }
    }
    if {[llength $siblings] < 2} {
      continue
    }
    set siblings [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $siblings]
    set drivers {}
    set assignment {}
    set points [dict create]
    set iterms [dict create]
    foreach sibling $siblings {
      set out [$sibling findITerm X]
      lappend drivers [clock_regroup_point $out]
      set loads {}
      foreach iterm [[$out getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          lappend loads $key
          dict set points $key [clock_regroup_point $iterm]
          dict set iterms $key $iterm
        }
      }
      lappend assignment [lsort $loads]
    }
    set reach_before [tcl::mathfunc::max {*}[lmap driver $drivers loads $assignment {
      clock_regroup_reach $driver [lmap load $loads {dict get $points $load}] $dbu}]]
    if {$reach_before <= $min_reach_um} {
      continue
    }
    set after_assignment [clock_regroup_improve $drivers $assignment $points $max_fanout]
    set reach_after [tcl::mathfunc::max {*}[lmap driver $drivers loads $after_assignment {
      clock_regroup_reach $driver [lmap load $loads {dict get $points $load}] $dbu}]]
    if {$reach_after > $reach_before - $min_gain_um} {
      continue
    }
    puts [format "CLOCK REGROUP %s: %d siblings, farthest load %.0f um to %.0f um" [$net getName] \
      [llength $siblings] $reach_before $reach_after]
    foreach sibling $siblings loads $assignment new_loads $after_assignment {
      set sibling_net [[$sibling findITerm X] getNet]
      set moved 0
      foreach load $new_loads {
        if {$load ni $loads} {
          set iterm [dict get $iterms $load]
          $iterm disconnect
          $iterm connect $sibling_net
          incr moved
        }
      }
      puts [format "CLOCK REGROUP   %s: %d loads, %d moved in" [$sibling getName] [llength $new_loads] $moved]
      lappend changed [$sibling_net getName]
    }
  }
  return $changed
}

# Give each tree buffer its depth below the root net
proc clock_tree_depths {root_nets} {
  set depths [dict create]
  set queue [lmap net $root_nets {list $net 1}]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match clkbuf_* [$inst getName]] || [dict exists $depths [$inst getName]]} {
        continue
      }
      set out [$inst findITerm X]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        continue
      }
      dict set depths [$inst getName] $depth
      lappend queue [list [$out getNet] [expr {$depth + 1}]]
    }
  }
  return $depths
}

# Move tree buffers that sit far from all their loads next to them
# A buffer whose loads lie in a bank channel on the other side of an SRAM row from it carries the detour around
# the row on a net with up to eight loads (in r24, clkbuf_7_105_0 in the southern band drove leaves in the northern
# channel over 4,397 um of wire for a 669 um box). Moved to the load nearest its loads' centre, it takes the detour
# onto its own input, where it is one load. A buffer with a load near it stays: in a first version, which moved
# buffers far from their loads' centre, buffers with loads on both sides of a row went to one side and sent the
# other side's branch back across (r27, 0.76 ns of skew). Leaf buffers stay, and so do the levels above
# min_depth, whose two loads are branch points far apart by design. The placer legalizes the moved buffers
# afterwards. Returns the moved buffers.
proc clock_move_buffers {block root_nets min_depth min_distance_um} {
  set dbu [$block getDbUnitsPerMicron]
  set depths [clock_tree_depths $root_nets]
  set moved {}
  foreach {name depth} [lsort -stride 2 -index 1 -integer -decreasing $depths] {
    if {$depth < $min_depth || [string match clkbuf_leaf_* $name]} {
      continue
    }
    set inst [$block findInst $name]
    set points {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [list [clock_regroup_point $iterm] [$iterm getInst]]
      }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0 0}]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0 1}]] / double([llength $points])}]
    lassign [clock_regroup_point [$inst findITerm X]] x0 y0
    set distance [tcl::mathfunc::min {*}[lmap point $points {
      lassign [lindex $point 0] px py
      expr {(abs($px - $x0) + abs($py - $y0)) / double($dbu)}
    }]]
    if {$distance <= $min_distance_um} {
      continue
    }
    set nearest ""
    set best 0
    foreach point $points {
      lassign [lindex $point 0] px py
      set d [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq "" || $d < $best} {
        set best $d
        set nearest [lindex $point 1]
      }
    }
    lassign [$nearest getLocation] nx ny
    $inst setLocation $nx $ny
    puts [format "CLOCK MOVE %s (depth %d) %.0f um from its nearest load, to %s at %.1f %.1f" $name $depth \
      $distance [$nearest getName] [expr {$nx / double($dbu)}] [expr {$ny / double($dbu)}]]
    lappend moved $inst
  }
  return $moved
}

# Move sinks that hang on a branch net onto a leaf
# The tree builder hangs a few registers directly on a level 7 net beside its leaf buffers, so they skip the leaf
# stage and arrive about 0.12 ns early: in r28 the five earliest core_clk sinks (1.98 to 2.00 ns in mode B, slow
# corner, against 2.11 ns for the first percentile) were such registers. Each moves to the nearest leaf buffer of
# its own branch net that has room under the fanout limit and lies within max_distance_um, or else to the nearest
# such leaf of any branch (four of r28's five had full leaves on their own branch). Returns the moved sinks.
proc clock_leaf_fanout {leaf} {
  set iterms [[[$leaf findITerm X] getNet] getITerms]
  return [llength [lmap iterm $iterms {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}
proc clock_nearest_leaf {leaves point max_fanout max_distance_um dbu} {
  lassign $point sx sy
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    if {[clock_leaf_fanout $leaf] >= $max_fanout} {
      continue
    }
    lassign [clock_regroup_point [$leaf findITerm X]] lx ly
    set distance [expr {(abs($lx - $sx) + abs($ly - $sy)) / double($dbu)}]
    if {$distance <= $max_distance_um && ($best eq "" || $distance < $best_distance)} {
      set best $leaf
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}
proc clock_sinks_to_leaves {block root_nets max_fanout max_distance_um} {
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  set all_leaves {}
  foreach name [dict keys [clock_tree_depths $root_nets]] {
    if {[string match clkbuf_leaf_* $name]} {
      lappend all_leaves [$block findInst $name]
    }
  }
  set queue $root_nets
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaves {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[string match clkbuf_* $name] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [$inst findITerm X]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
          if {[string match clkbuf_leaf_* $name]} {
            lappend leaves $inst
          }
        }
      } elseif {[[$inst getMaster] isSequential]} {
        lappend sinks $iterm
      }
    }
    if {[llength $leaves] == 0 || [llength $sinks] == 0} {
      continue
    }
    foreach sink [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
                    $sinks] {
      set point [clock_regroup_point $sink]
      lassign [clock_nearest_leaf $leaves $point $max_fanout $max_distance_um $dbu] best best_distance
      if {$best eq ""} {
        lassign [clock_nearest_leaf $all_leaves $point $max_fanout $max_distance_um $dbu] best best_distance
      }
      if {$best eq ""} {
        puts [format "CLOCK SINK %s stays on %s: no leaf with room within %.0f um" \
          [[$sink getInst] getName] [$net getName] $max_distance_um]
        continue
      }
      $sink disconnect
      $sink connect [[$best findITerm X] getNet]
      puts [format "CLOCK SINK %s from %s to %s, %.0f um" [[$sink getInst] getName] [$net getName] [$best getName] \
        $best_distance]
      lappend moved $sink
    }
  }
  return $moved
}
