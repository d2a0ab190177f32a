# Plan the clock tree's lowest levels around the SRAM rows

# The SRAMs' obstructions reach Metal4, and clock nets keep to Metal4 and Metal5, so a clock net cannot run upright
# across an SRAM: a net whose driver and load lie on opposite sides of an SRAM row leaves the row's span and crosses
# through the column gap or a side column. The tree builder clusters and balances by straight distance, so it does
# not see these detours. In r39 and r41 the latest core_clk sinks hung on sg13g2_buf_4 and sg13g2_buf_8 leaves
# whose nets crossed an SRAM row, and a detour on a leaf net, driven by a small buffer into several loads, cost up
# to 0.68 ns. This step runs after the builder and before the gates go to the leaves: on the lowest levels of each
# tree, a load on the far side of a row from its driver moves to a driver of the same level on its own side, or
# else gets a copy of its driver beside it, fed from the driver's input net. The detour is then on that input net,
# driven by a tree buffer into one load.

# SRAM outlines, in database units
proc clock_plan_rows {block} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $rows
}

# Rows that a straight upright run between two points would cross
# A row blocks the pair when it spans their whole width and lies between them in height.
proc clock_plan_blocking {rows ax ay bx by} {
  set x0 [expr {min($ax, $bx)}]
  set x1 [expr {max($ax, $bx)}]
  set y0 [expr {min($ay, $by)}]
  set y1 [expr {max($ay, $by)}]
  set blocking {}
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    if {$rx0 <= $x0 && $rx1 >= $x1 && $ry0 >= $y0 && $ry1 <= $y1} {
      lappend blocking $row
    }
  }
  return $blocking
}

# Route length between two points in database units: straight where no row is in the way, else round the nearer
# end of the blocking rows, 20 um outside it
proc clock_plan_distance {rows ax ay bx by dbu} {
  set straight [expr {abs($ax - $bx) + abs($ay - $by)}]
  set blocking [clock_plan_blocking $rows $ax $ay $bx $by]
  if {![llength $blocking]} {
    return $straight
  }
  set left [tcl::mathfunc::max {*}[lmap row $blocking {lindex $row 0}]]
  set right [tcl::mathfunc::min {*}[lmap row $blocking {lindex $row 2}]]
  set best ""
  foreach xe [list [expr {$left - 20 * $dbu}] [expr {$right + 20 * $dbu}]] {
    set length [expr {abs($ax - $xe) + abs($xe - $bx) + abs($ay - $by)}]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  return $best
}

# Location of an instance terminal (its first pin box's centre, or the instance's centre)
proc clock_plan_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [list $x $y]
}

# Tree nets by depth below the named roots, through the builder's buffers and this step's copies
proc clock_plan_levels {block roots} {
  set levels [dict create]
  set queue {}
  foreach name $roots {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 970 "Clock plan: no net $name to start a tree from"
    }
    lappend queue [list $net 0]
  }
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    dict lappend levels $depth $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set out NULL
      if {[string match sg13g2_buf_* $master]} {
        set out [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set out [[$inst findITerm GCLK] getNet]
      }
      if {$out ne "NULL"} {
        lappend queue [list $out [expr {$depth + 1}]]
      }
    }
  }
  return $levels
}

# Driver and loads of a net
proc clock_plan_net {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  return [list $driver $loads]
}

# Count the loads that lie across a row from their driver, by depth
proc clock_plan_report {label roots} {
  set block [ord::get_db_block]
  set rows [clock_plan_rows $block]
  set levels [clock_plan_levels $block $roots]
  set summary {}
  foreach depth [lsort -integer [dict keys $levels]] {
    set across 0
    set nets 0
    foreach net [dict get $levels $depth] {
      lassign [clock_plan_net $net] driver loads
      if {$driver eq ""} {
        continue
      }
      lassign [clock_plan_point $driver] dx dy
      set found 0
      foreach load $loads {
        lassign [clock_plan_point $load] lx ly
        if {[llength [clock_plan_blocking $rows $dx $dy $lx $ly]]} {
          incr across
          set found 1
        }
      }
      incr nets $found
    }
    lappend summary "depth $depth: $across loads on $nets nets"
  }
  puts "Clock plan $label, loads across an SRAM row from their driver: [join $summary {; }]"
}

# Move or copy for the loads across a row, from the deepest level up through `levels_up` levels, tree by tree
proc clock_plan_rows_apply {roots levels_up max_fanout max_distance_um} {
  foreach root $roots {
    clock_plan_tree $root $levels_up $max_fanout $max_distance_um
  }
}

proc clock_plan_tree {roots levels_up max_fanout max_distance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [clock_plan_rows $block]
  set max_distance [expr {$max_distance_um * $dbu}]
  set moved 0
  set copies 0
  set stuck 0
  if {![info exists ::clock_plan_added]} {
    set ::clock_plan_added 0
    set ::clock_plan_copies 0
  }
  set added_before $::clock_plan_added
  set levels [clock_plan_levels $block $roots]
  set deepest [tcl::mathfunc::max {*}[dict keys $levels]]
  for {set depth $deepest} {$depth > $deepest - $levels_up && $depth > 1} {incr depth -1} {
    # The level's nets are read again, since the level below may have added copies to them
    set levels [clock_plan_levels $block $roots]
    if {![dict exists $levels $depth]} {
      continue
    }
    set drivers {}
    foreach net [dict get $levels $depth] {
      lassign [clock_plan_net $net] driver loads
      if {$driver ne "" && [string match clkbuf_* [[$driver getInst] getName]]} {
        lassign [clock_plan_point $driver] x y
        lappend drivers [list $net $x $y [llength $loads]]
      }
    }
    set orphans [dict create]
    foreach entry $drivers {
      lassign $entry net dx dy
      lassign [clock_plan_net $net] driver loads
      foreach load $loads {
        lassign [clock_plan_point $load] lx ly
        if {![llength [clock_plan_blocking $rows $dx $dy $lx $ly]]} {
          continue
        }
        # The nearest driver of the level on the load's side with room
        set best -1
        set best_distance 0
        set index 0
        foreach other $drivers {
          lassign $other onet ox oy ocount
          set distance [expr {abs($ox - $lx) + abs($oy - $ly)}]
          if {$ocount < $max_fanout && $distance <= $max_distance &&
              ![llength [clock_plan_blocking $rows $ox $oy $lx $ly]] && ($best < 0 || $distance < $best_distance)} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        if {$best >= 0} {
          lassign [lindex $drivers $best] onet ox oy ocount
          $load disconnect
          $load connect $onet
          lset drivers $best 3 [expr {$ocount + 1}]
          set own [lsearch -exact -index 0 $drivers $net]
          lset drivers $own 3 [expr {[lindex $drivers $own 3] - 1}]
          incr moved
        } else {
          dict lappend orphans [$net getId] $load
        }
      }
    }
    # Loads with no driver on their side get a copy of their driver, one for each group on one side, fed from the
    # net of the level above with room whose driver is nearest by route (clock_plan_feed)
    set ::clock_plan_feeds [dict create]
    foreach level [dict keys $levels] {
      foreach net [dict get $levels $level] {
        lassign [clock_plan_net $net] driver loads
        if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
          lassign [clock_plan_point $driver] x y
          dict lappend ::clock_plan_feeds $level [list $net $x $y [llength $loads] [[$driver getInst] getMaster]]
        }
      }
    }
    dict for {id group_loads} $orphans {
      set net [odb::dbNet_getNet $block $id]
      lassign [clock_plan_net $net] driver loads
      set inst [$driver getInst]
      while {[llength $group_loads]} {
        set group_loads [lassign $group_loads seed]
        lassign [clock_plan_point $seed] sx sy
        set group [list $seed]
        set rest {}
        foreach load $group_loads {
          lassign [clock_plan_point $load] lx ly
          if {[llength $group] < $max_fanout && abs($lx - $sx) + abs($ly - $sy) <= $max_distance &&
              ![llength [clock_plan_blocking $rows $sx $sy $lx $ly]]} {
            lappend group $load
          } else {
            lappend rest $load
          }
        }
        set group_loads $rest
        set cx 0
        set cy 0
        foreach load $group {
          lassign [clock_plan_point $load] lx ly
          incr cx $lx
          incr cy $ly
        }
        set cx [expr {$cx / [llength $group]}]
        set cy [expr {$cy / [llength $group]}]
        set input [clock_plan_feed $block $rows [expr {$depth - 1}] $cx $cy $max_fanout $dbu]
        if {$input eq ""} {
          incr stuck [llength $group]
          continue
        }
        set kind [expr {[string match clkbuf_leaf_* [$inst getName]] ? "clkbuf_leaf_plan" : "clkbuf_plan"}]
        set copy [odb::dbInst_create $block [$inst getMaster] "${kind}_$::clock_plan_copies"]
        set copy_net [odb::dbNet_create $block "clknet_plan_$::clock_plan_copies"]
        incr ::clock_plan_copies
        incr copies
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $copy_net
        foreach load $group {
          $load disconnect
          $load connect $copy_net
        }
        $copy setLocation $cx $cy
        $copy setPlacementStatus PLACED
      }
    }
  }
  puts "Clock plan of $roots: $moved loads moved to a driver on their side of the SRAM rows, $copies drivers copied,\
    [expr {$::clock_plan_added - $added_before}] feeding buffers added, $stuck loads left across (no net above with room)"
}

# A net at the given depth with room for one more load, near a point by route
# Where every net of the depth is full, a buffer like the depth's drivers is added at the point, fed in turn from the
# level above, so that the new load keeps the depth of its siblings. The builder's upper levels drive two to four
# loads, so the search ends within a level or two.
proc clock_plan_feed {block rows depth x y max_fanout dbu} {
  if {$depth < 0 || ![dict exists $::clock_plan_feeds $depth]} {
    return ""
  }
  set feeds [dict get $::clock_plan_feeds $depth]
  set best -1
  set best_distance 0
  set index 0
  foreach entry $feeds {
    lassign $entry net fx fy count
    set distance [clock_plan_distance $rows $fx $fy $x $y $dbu]
    if {$count < $max_fanout && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best >= 0} {
    lset feeds $best 3 [expr {[lindex $feeds $best 3] + 1}]
    dict set ::clock_plan_feeds $depth $feeds
    return [lindex $feeds $best 0]
  }
  set master [lindex $feeds 0 4]
  set input [clock_plan_feed $block $rows [expr {$depth - 1}] $x $y $max_fanout $dbu]
  if {$input eq ""} {
    return ""
  }
  set count $::clock_plan_added
  incr ::clock_plan_added
  set buffer [odb::dbInst_create $block $master "clkbuf_plan_feed_$count"]
  set net [odb::dbNet_create $block "clknet_plan_feed_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend feeds [list $net $x $y 1 $master]
  dict set ::clock_plan_feeds $depth $feeds
  return $net
}

# Feed the core clock mux straight from the clock ports
# The builder hangs the core clock mux's inputs on the ref_clk and fe_clk trees as two of their sinks, two buffer
# stages down. ref_clk enters at the top edge above the column gap, and its tree's root sits below the SRAMs, so
# the mux input's clock ran down the whole gap to the root, out sideways and back up round the lowest SRAM row
# (r41: 0.47 ns from the port to the mux's ref_clk gate at the slow corner, routed). Each mux input is moved to a
# buffer of its own beside its port, which drives one wire down or up the column gap to the mux. The trees of
# ref_clk and fe_clk themselves are not changed.
proc clock_source_trunks {master_name pairs} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  foreach {port pin} $pairs {
    set bterm [$block findBTerm $port]
    lassign [split $pin /] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$bterm eq "NULL" || $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      utl::error FLW 971 "Clock trunk: no port $port or pin $pin"
    }
    set port_net [$bterm getNet]
    set iterm [$inst findITerm $pin_name]
    set box [$bterm getBBox]
    set x [$box xCenter]
    set y [expr {min(max([$box yCenter], [$core yMin] + 10 * $dbu), [$core yMax] - 20 * $dbu)}]
    set buffer [odb::dbInst_create $block $master "clock_trunk_$port"]
    set net [odb::dbNet_create $block "clock_trunk_${port}_net"]
    $net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "Clock trunk: %s fed from port %s by %s at %.1f %.1f" $pin $port [$buffer getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
