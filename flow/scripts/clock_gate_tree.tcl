# Clock gates at the tree's leaves

# Hand the gated registers to the tree builder as ungated sinks
# Synthesis gives each enable one gate for all its registers. Left in place, each gate is a sink of the core tree
# and gets a tree of its own below it, so its registers come one gate and several buffers later than the rest
# (run r37: 1.07 ns of skew and 3.04 ns of insertion on estimates). Each gated register of the trees named in
# CLOCK_GATE_LEAF_CLOCKS is moved onto the gate's input clock and keeps the gate's name in a property, so that the
# builder balances every register alike. Gates on other trees keep a tree of their own below them.
proc clock_gates_detach {} {
  set block [ord::get_db_block]
  set gates 0
  set registers 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set source [[$inst findITerm CLK] getNet]
    if {[lsearch -exact $::env(CLOCK_GATE_LEAF_CLOCKS) [$source getName]] < 0} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      $iterm disconnect
      $iterm connect $source
      if {[string match sg13g2_sdfrbp_* [[$load getMaster] getName]]} {
        odb::dbStringProperty_create $load clock_gate [$inst getName]
        incr registers
      }
    }
    odb::dbStringProperty_create $inst clock_source [$source getName]
    [$inst findITerm CLK] disconnect
    incr gates
  }
  puts "Clock gates: $registers registers of $gates gates handed to the tree builder"
}

# Follow a tree net up through buffers to the net that the builder started from
proc clock_tree_root {net sources} {
  while {![dict exists $sources [$net getName]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

# Bypass the gates while the scan chains are ordered
# The stitcher groups registers by the cell that drives their clock, so behind the gates each gate's registers
# would form a group of their own, with a lockup latch wherever a chain passes between them. Bypassed, the
# registers group by their true clock, as in release 1.1.
proc clock_gates_bypass {} {
  set block [ord::get_db_block]
  set bypassed {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set source [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $source
        lappend loads $iterm
      }
    }
    lappend bypassed [list [$gated getName] $loads]
  }
  puts "Clock gates: [llength $bypassed] gates bypassed"
  return $bypassed
}

proc clock_gates_restore {bypassed} {
  set block [ord::get_db_block]
  foreach entry $bypassed {
    lassign $entry name loads
    set gated [$block findNet $name]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $gated
    }
  }
  puts "Clock gates: [llength $bypassed] gates restored"
}

# Gate the leaves of the built tree
# The gated registers leave their leaf buffers, and a leaf buffer left without loads is removed. Each gate's
# registers are then cut into clusters of up to eight near one another, and each cluster gets a copy of the gate,
# clocked from the nearest net that drives leaf buffers and has room under the fanout limit. A copy thus stands in
# for a leaf buffer, and its registers keep the depth of the others. The original gates are removed.
proc clock_gates_to_leaves {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set max_fanout 8
  set cluster_size $::env(CLOCK_GATE_CLUSTER_SIZE)
  set reach [expr {$::env(CLOCK_GATE_CLUSTER_DIAMETER) * $dbu}]
  # Distances to taps count the detour round an SRAM row (clock_tree_plan.tcl)
  set rows [clock_plan_rows $block]

  # Collect the gated registers by gate, and the nets that drive leaf buffers
  set groups [dict create]
  set leaf_nets [dict create]
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst clock_gate]
    if {$property eq "NULL"} {
      continue
    }
    dict lappend groups [$property getValue] $inst
    odb::dbProperty_destroy $property
    set leaf [[$inst findITerm CLK] getNet]
    dict set leaf_nets [$leaf getName] $leaf
  }
  set parents [dict create]
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      set parent [[$inst findITerm A] getNet]
      dict set parents [$parent getName] $parent
    }
  }

  # Take the gated registers off the tree and remove the leaf buffers left without loads
  set emptied 0
  dict for {gate registers} $groups {
    foreach register $registers {
      [$register findITerm CLK] disconnect
    }
  }
  dict for {name leaf} $leaf_nets {
    set loads 0
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads == 0 && $driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $leaf
      incr emptied
    }
  }

  # Record where each leaf-driving net has room, by tree
  # A copy takes its clock only from the tree of its gate's own clock.
  set sources [dict create]
  dict for {gate_name registers} $groups {
    set property [odb::dbStringProperty_find [$block findInst $gate_name] clock_source]
    dict set sources [$property getValue] 1
  }
  # Leaf nets serve too, one cell deeper, once no leaf-driving net nearby has room.
  set taps [dict create]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      set leaf [[$inst findITerm X] getNet]
      dict set leaves [$leaf getName] $leaf
    }
  }
  foreach {kind nets} [list parent $parents leaf $leaves] {
    dict for {name net} $nets {
      if {[$block findNet $name] eq "NULL"} {
        continue
      }
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        continue
      }
      set root [clock_tree_root $net $sources]
      if {$root eq ""} {
        continue
      }
      lassign [$driver getLocation] x y
      dict lappend taps $root [list $name $x $y [expr {$max_fanout - $loads}] $kind]
    }
  }

  # Record each tree's nets by depth, for new leaf-driving buffers
  # Where every leaf-driving net near a cluster is full, a buffer like theirs is added beside the cluster on the
  # nearest net one level up with room, so that the copy keeps its depth rather than reaching across the die; where
  # that level is full too, clock_plan_feed (clock_tree_plan.tcl) adds a buffer there in turn, fed from the level
  # above.
  set tap_master [dict create]
  dict for {name net} $parents {
    if {[$block findNet $name] eq "NULL"} {
      continue
    }
    lassign [clock_plan_net $net] driver loads
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set root [clock_tree_root $net $sources]
    if {$root ne ""} {
      dict set tap_master $root [[$driver getInst] getMaster]
    }
  }
  set tree_feeds [dict create]
  set grand_depth [dict create]
  if {![info exists ::clock_plan_added]} {
    set ::clock_plan_added 0
  }
  foreach root [dict keys $sources] {
    set ::clock_plan_feeds [dict create]
    dict for {level nets} [clock_plan_levels $block [list $root]] {
      foreach net $nets {
        lassign [clock_plan_net $net] driver loads
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        lassign [clock_plan_point $driver] x y
        dict lappend ::clock_plan_feeds $level [list $net $x $y [llength $loads] [[$driver getInst] getMaster]]
        if {[dict exists $parents [$net getName]]} {
          dict set grand_depth $root [expr {$level - 1}]
        }
      }
    }
    dict set tree_feeds $root $::clock_plan_feeds
  }

  # Cluster each gate's registers and give each cluster a copy of the gate
  set added_taps 0
  set count 0
  set far 0
  set deeper 0
  dict for {gate_name registers} $groups {
    set gate [$block findInst $gate_name]
    set root [[odb::dbStringProperty_find $gate clock_source] getValue]
    if {![dict exists $taps $root]} {
      utl::error FLW 961 "Clock gates: the tree of $root has no leaf-driving net for $gate_name"
    }
    set points {}
    foreach register $registers {
      lassign [$register getLocation] x y
      lappend points [list $x $y $register]
    }
    set points [lsort -integer -index 0 $points]
    while {[llength $points]} {
      set points [lassign $points seed]
      lassign $seed sx sy
      set near {}
      set index 0
      foreach point $points {
        lassign $point x y
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$distance <= $reach} {
          lappend near [list $distance $index]
        }
        incr index
      }
      set members [list [lindex $seed 2]]
      set taken {}
      foreach pick [lrange [lsort -integer -index 0 $near] 0 [expr {$cluster_size - 2}]] {
        lappend taken [lindex $pick 1]
        lappend members [lindex $points [lindex $pick 1] 2]
      }
      foreach index [lsort -integer -decreasing $taken] {
        set points [lreplace $points $index $index]
      }

      # Place the copy at the cluster's centre and clock it from the nearest tap with room
      set cx 0
      set cy 0
      foreach member $members {
        lassign [$member getLocation] x y
        incr cx $x
        incr cy $y
      }
      set cx [expr {$cx / [llength $members]}]
      set cy [expr {$cy / [llength $members]}]
      set best -1
      set best_distance 0
      set index 0
      foreach tap [dict get $taps $root] {
        lassign $tap name x y room kind
        set distance [expr {[clock_plan_distance $rows $x $y $cx $cy $dbu] + ($kind eq "leaf" ? 1000 * $reach : 0)}]
        if {$room > 0 && ($best < 0 || $distance < $best_distance)} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      if {($best < 0 || $best_distance > 2 * $reach) && [dict exists $grand_depth $root]} {
        set ::clock_plan_feeds [dict get $tree_feeds $root]
        set grand_net [clock_plan_feed $block $rows [dict get $grand_depth $root] $cx $cy $max_fanout $dbu]
        dict set tree_feeds $root $::clock_plan_feeds
        if {$grand_net ne ""} {
          set tap_buffer [odb::dbInst_create $block [dict get $tap_master $root] "clock_gate_tap_$added_taps"]
          set tap_net [odb::dbNet_create $block "clock_gate_tap_net_$added_taps"]
          incr added_taps
          $tap_net setSigType CLOCK
          [$tap_buffer findITerm A] connect $grand_net
          [$tap_buffer findITerm X] connect $tap_net
          $tap_buffer setLocation $cx $cy
          $tap_buffer setPlacementStatus PLACED
          dict lappend taps $root [list [$tap_net getName] $cx $cy $max_fanout parent]
          set best [expr {[llength [dict get $taps $root]] - 1}]
          set best_distance 0
        }
      }
      if {$best < 0} {
        utl::error FLW 960 "Clock gates: no leaf-driving net has room for a copy of $gate_name"
      }
      set tree_taps [dict get $taps $root]
      lassign [lindex $tree_taps $best] tap_name tx ty room kind
      dict set taps $root [lreplace $tree_taps $best $best [list $tap_name $tx $ty [expr {$room - 1}] $kind]]
      if {$kind eq "leaf"} {
        incr deeper
      } elseif {$best_distance > 2 * $reach} {
        incr far
      }

      set copy [odb::dbInst_create $block [$gate getMaster] "clock_gate_$count"]
      set net [odb::dbNet_create $block "clock_gate_net_$count"]
      incr count
      $net setSigType CLOCK
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm CLK] connect [$block findNet $tap_name]
      [$copy findITerm GCLK] connect $net
      foreach member $members {
        [$member findITerm CLK] connect $net
      }
      $copy setLocation $cx $cy
      $copy setPlacementStatus PLACED
    }
  }

  # Remove the original gates
  set removed 0
  dict for {gate_name registers} $groups {
    set inst [$block findInst $gate_name]
    set gated [[$inst findITerm GCLK] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    if {$gated ne "NULL" && [llength [$gated getITerms]] == 0 && [llength [$gated getBTerms]] == 0} {
      odb::dbNet_destroy $gated
    }
    incr removed
  }
  puts "Clock gates: $count leaf gates for $removed synthesis gates, $emptied leaf buffers removed, $added_taps leaf-driving buffers added (with $::clock_plan_added feeding buffers of the plan), $far copies more than [expr {2 * $reach / $dbu}] um from their tap, $deeper on leaf nets"
}

# Give registers hung on branch nets a leaf of their own
# The builder hangs a few registers directly on nets that drive other tree buffers, so they skip a stage and come
# early. Each such net's registers get one leaf buffer at their centre, on the trees of CLOCK_GATE_LEAF_CLOCKS.
proc clock_branch_leaves {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set sources [dict create]
  foreach name $::env(CLOCK_GATE_LEAF_CLOCKS) {
    dict set sources $name 1
  }
  set count 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set registers {}
    set branches 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match sg13g2_sdfrbp_* [[$load getMaster] getName]]} {
        lappend registers $iterm
      } else {
        incr branches
      }
    }
    if {[llength $registers] == 0 || $branches == 0 || [clock_tree_root $net $sources] eq ""} {
      continue
    }
    set cx 0
    set cy 0
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      incr cx $x
      incr cy $y
    }
    set leaf [odb::dbInst_create $block $master "clock_branch_leaf_$count"]
    set leaf_net [odb::dbNet_create $block "clock_branch_leaf_net_$count"]
    incr count
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm X] connect $leaf_net
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $leaf_net
      incr moved
    }
    $leaf setLocation [expr {$cx / [llength $registers]}] [expr {$cy / [llength $registers]}]
    $leaf setPlacementStatus PLACED
  }
  puts "Clock tree: $moved registers on branch nets given $count leaf buffers"
}

# Buffer the gate copies' enables
# Every copy of a gate takes the gate's enable and test enable, so one enable can reach sixty copies across a
# unit. The copies on each net are taken in the order they were made, which keeps neighbours together, and every
# six share a buffer at their centre, level by level, until the net is within the fanout limit of 8.
proc clock_gate_fanout_tree {net iterms master level prefix} {
  set block [ord::get_db_block]
  set size 6
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads <= 8 || [llength $iterms] <= 1} {
    return 0
  }
  set buffers 0
  set inputs {}
  for {set first 0} {$first < [llength $iterms]} {incr first $size} {
    set group [lrange $iterms $first [expr {$first + $size - 1}]]
    set cx 0
    set cy 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr cx $x
      incr cy $y
    }
    set name "${prefix}_[$net getId]_${level}_$buffers"
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType [$net getSigType]
    [$buffer findITerm X] connect $out
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {$cx / [llength $group]}] [expr {$cy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr buffers
  }
  return [expr {$buffers + [clock_gate_fanout_tree $net $inputs $master [expr {$level + 1}] $prefix]}]
}

proc clock_gate_enable_trees {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set by_net [dict create]
  foreach inst [$block getInsts] {
    if {![string match clock_gate_* [$inst getName]] || ![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin {GATE SCE} {
      set iterm [$inst findITerm $pin]
      dict lappend by_net [[$iterm getNet] getId] $iterm
    }
  }
  set buffers 0
  set nets 0
  dict for {id iterms} $by_net {
    set added [clock_gate_fanout_tree [odb::dbNet_getNet $block $id] $iterms $master 0 clock_gate_enable]
    if {$added} {
      incr nets
      incr buffers $added
    }
  }
  puts "Clock gates: $buffers buffers on $nets enable and test enable nets"
}

# Split clock tree nets over the fanout limit
# On a small tree the builder can hang every branch buffer on the root (run r39: 32 on hclk's), so each such net's
# loads are shared out over buffers of the net's own driver type, one level down for all of them alike.
proc clock_fanout_repair {} {
  set block [ord::get_db_block]
  set split 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[llength $loads] <= 8 || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    incr buffers [clock_gate_fanout_tree $net $loads [$driver getMaster] 0 clock_split]
    incr split
  }
  puts "Clock tree: $split nets over the fanout limit split with $buffers buffers"
}

# Hang the gates of the trees that keep them whole a few levels higher
# A gate left in place is a sink of its clock's tree with a tree of its own below it, so its registers come a gate
# and its tree's levels later than the clock's free registers (r39: fe_clk's FIFO words, behind 16 gates, made the
# clock's mean arrival 0.57 ns later than its symbol bus port registers). Each such gate's clock pin moves to the
# net `levels` levels above its own, the nearest by route with room, or to a buffer added there beside the gate
# (clock_plan_feed), so that its registers come about when the free ones do. The gates still cut their whole
# trees, which copies at the leaves would not.
proc clock_gates_raise {trees levels} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [clock_plan_rows $block]
  if {![info exists ::clock_plan_added]} {
    set ::clock_plan_added 0
  }
  set raised 0
  foreach root $trees {
    set tree_levels [clock_plan_levels $block [list $root]]
    set depth_of [dict create]
    set ::clock_plan_feeds [dict create]
    dict for {level nets} $tree_levels {
      foreach net $nets {
        dict set depth_of [$net getName] $level
        lassign [clock_plan_net $net] driver loads
        # The tree's root net counts too (its driver is the clock's test mux), so that the level below it can take
        # a new buffer
        if {$driver ne ""} {
          set master [[$driver getInst] getMaster]
          if {![string match sg13g2_buf_* [$master getName]]} {
            set master [[ord::get_db] findMaster sg13g2_buf_16]
          }
          lassign [clock_plan_point $driver] x y
          dict lappend ::clock_plan_feeds $level [list $net $x $y [llength $loads] $master]
        }
      }
    }
    set gates {}
    dict for {level nets} $tree_levels {
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
              [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [list $iterm $level]
          }
        }
      }
    }
    foreach entry $gates {
      lassign $entry iterm level
      set target [expr {$level - $levels}]
      if {$target < 1} {
        set target 1
      }
      lassign [clock_plan_point $iterm] x y
      set net [clock_plan_feed $block $rows $target $x $y 8 $dbu]
      if {$net eq ""} {
        puts "Clock gates: [[$iterm getInst] getName] stays at depth $level, no net at depth $target"
        continue
      }
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      # The net left behind loses a load; its driver stays even if it has none left, so the tree keeps its shape
      incr raised
      puts [format "Clock gates: %s from %s (depth %d) to %s (depth %d)" [[$iterm getInst] getName] \
        [$old getName] $level [$net getName] $target]
    }
  }
  puts "Clock gates: $raised gates raised $levels levels, $::clock_plan_added feeding buffers in all"
}
