# Spare cell check

set failures {}

proc fail {text} {
  lappend ::failures $text
}

proc give_up {text} {
  puts "spare cells: $text"
  puts "SPARE CELLS FAIL"
  exit 1
}

# Read the settings
foreach name {SPARES_DB SPARE_KIT SPARE_CLUSTERS SPARE_TIE_CELL SPARE_TIE_FANOUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "$name is not set"
  }
}
if {[catch {llength $::env(SPARE_KIT)} length] || $length == 0 || $length % 2} {
  give_up "SPARE_KIT is not a list of master and count pairs"
}
set kit [dict create]
set kit_master [dict create]
foreach {master count} $::env(SPARE_KIT) {
  if {![string is integer -strict $count] || $count < 1} {
    give_up "SPARE_KIT gives $master the count $count"
  }
  set type [regsub {^sg13g2_} $master ""]
  dict set kit $type $count
  dict set kit_master $type $master
}
if {[catch {llength $::env(SPARE_CLUSTERS)} length] || $length == 0 || $length % 3} {
  give_up "SPARE_CLUSTERS is not a list of name, count and pattern triples"
}
# Read the spares that a change has taken
# SPARE_USED names a file whose lines give a role and a spare's name. A taken spare is exempt from the tie and open
# output checks, must be connected, and is reported as used.
set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  if {[catch {open $::env(SPARE_USED)} file]} {
    give_up "SPARE_USED $::env(SPARE_USED) can't be read"
  }
  foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] < 2} {
      give_up "SPARE_USED line '$line' gives no spare"
    }
    dict set used [lindex $line 1] [lindex $line 0]
  }
  close $file
}

set groups [dict create]
foreach {group count pattern} $::env(SPARE_CLUSTERS) {
  if {![string is integer -strict $count] || $count < 1} {
    give_up "SPARE_CLUSTERS gives group $group the count $count"
  }
  dict set groups $group $count
}
set tie_cell $::env(SPARE_TIE_CELL)
set tie_fanout $::env(SPARE_TIE_FANOUT)
if {![string is integer -strict $tie_fanout] || $tie_fanout < 1} {
  give_up "SPARE_TIE_FANOUT is $tie_fanout"
}

# Read the database
if {![file exists $::env(SPARES_DB)]} {
  give_up "database $::env(SPARES_DB) not found"
}
puts "spare cells: reading $::env(SPARES_DB)"
read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Sort the cells into spares, ties and logic
# A name is matched against each group in turn and must continue with the cluster index, so a group whose name
# begins another group's name cannot take the other's cells.
set spares {}
set ties {}
set logic {}
set cluster_of [dict create]
set type_of [dict create]
set members [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name]} {
    set found 0
    foreach group [dict keys $groups] {
      if {[regexp "^spare_${group}_(\[0-9\]+)_(.+)_(\[0-9\]+)\$" $name -> index kind number]} {
        set found 1
        break
      }
    }
    if {!$found} {
      fail "$name belongs to no group of SPARE_CLUSTERS"
      continue
    }
    set cluster spare_${group}_$index
    if {$index < 1 || $index > [dict get $groups $group]} {
      fail "$name lies in cluster $cluster, but group $group has [dict get $groups $group] clusters"
    }
    if {$kind eq "tie"} {
      if {$master ne $tie_cell} {
        fail "tie cell $name is a $master, not a $tie_cell"
      }
      lappend ties $inst
    } else {
      if {![dict exists $kit $kind]} {
        fail "$name is of type $kind, which SPARE_KIT does not hold"
        continue
      }
      if {$master ne [dict get $kit_master $kind]} {
        fail "$name is a $master, not a [dict get $kit_master $kind]"
      }
      lappend spares $inst
      dict set type_of $name $kind
    }
    dict set cluster_of $name $cluster
    dict lappend members $cluster $inst
    continue
  }
  if {[[$inst getMaster] getType] ne "CORE" || [regexp {^sg13g2_(tie|fill|decap|antenna)|tap} $master]} {
    continue
  }
  if {[$inst isPlaced]} {
    lappend logic {*}[centre $inst] $name
  }
}
puts "spare cells: [expr {[llength $logic] / 3}] logic cells, [llength $spares] spares and [llength $ties] tie cells\
  in [dict size $members] clusters"
if {[llength $logic] == 0} {
  fail "the database holds no placed logic cell"
}

# Count the spares in each cluster
set expected_clusters {}
dict for {group count} $groups {
  for {set index 1} {$index <= $count} {incr index} {
    lappend expected_clusters spare_${group}_$index
  }
}
set counts [dict create]
set flops [dict create]
foreach inst $spares {
  set name [$inst getName]
  dict incr counts "[dict get $cluster_of $name] [dict get $type_of $name]"
  dict incr counts [dict get $type_of $name]
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
    dict set flops $name 1
  }
}

puts [format "%-24s %6s %5s %5s %5s %5s %9s %9s" cluster spares flops ties used free "centre x" "centre y"]
set centres [dict create]
foreach cluster $expected_clusters {
  if {![dict exists $members $cluster]} {
    fail "cluster $cluster is missing"
    puts [format "%-24s %6d %5d %5d %5d %5d %9s %9s" $cluster 0 0 0 0 0 - -]
    continue
  }
  set spare_count 0
  set flop_count 0
  set tie_count 0
  set used_count 0
  set xs {}
  set ys {}
  foreach inst [dict get $members $cluster] {
    set name [$inst getName]
    if {[dict exists $type_of $name]} {
      incr spare_count
      incr flop_count [dict exists $flops $name]
      incr used_count [dict exists $used $name]
    } else {
      incr tie_count
    }
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
  dict set centres $cluster [list $x $y]
  puts [format "%-24s %6d %5d %5d %5d %5d %9.1f %9.1f" $cluster $spare_count $flop_count $tie_count $used_count \
    [expr {$spare_count - $used_count}] $x $y]
  dict for {type copies} $kit {
    set found [expr {[dict exists $counts "$cluster $type"] ? [dict get $counts "$cluster $type"] : 0}]
    if {$found != $copies} {
      fail "cluster $cluster holds $found $type, the kit $copies"
    }
  }
}
dict for {cluster cells} $members {
  if {$cluster ni $expected_clusters} {
    fail "cluster $cluster is not one of SPARE_CLUSTERS"
  }
}

# Check the tie nets
# Every driver on a net is counted, ports included, so a spare tied by logic or by two cells is caught.
proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers "port [$bterm getName]"
    }
  }
  return $drivers
}

foreach tie $ties {
  set name [$tie getName]
  foreach iterm [$tie getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set loads [llength [$net getBTerms]]
    foreach load [$net getITerms] {
      incr loads [$load isInputSignal]
    }
    if {$loads > $tie_fanout} {
      fail "tie net [$net getName] of $name has $loads loads, more than $tie_fanout"
    }
    if {![$net isDoNotTouch]} {
      fail "tie net [$net getName] is not do-not-touch"
    }
  }
}

# Check the taken spares
# Each must be one of the spares, with every input and at least one output connected.
dict for {name role} $used {
  if {![dict exists $type_of $name]} {
    fail "$name, taken for $role, is not a spare"
    continue
  }
  set inst [$block findInst $name]
  set driven 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      fail "$name/[[$iterm getMTerm] getName], taken for $role, is floating"
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set driven 1
    }
  }
  if {!$driven} {
    fail "$name, taken for $role, drives nothing"
  }
  puts [format "used %-34s %-14s %s" $name [dict get $type_of $name] $role]
}

# Check the spare pins
foreach inst $spares {
  set name [$inst getName]
  set cluster [dict get $cluster_of $name]
  if {[dict exists $used $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin $name/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        fail "$pin is floating"
        continue
      }
      set drivers [net_drivers $net]
      if {[llength $drivers] == 0} {
        fail "$pin is on net [$net getName], which has no driver"
      } elseif {[llength $drivers] > 1} {
        fail "$pin is on net [$net getName], which has [llength $drivers] drivers ([join $drivers {, }])"
      } else {
        set driver [lindex $drivers 0]
        if {![dict exists $cluster_of $driver] || [dict exists $type_of $driver]
            || [dict get $cluster_of $driver] ne $cluster} {
          fail "$pin is tied by $driver, not by a tie cell of $cluster"
        }
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        fail "$pin is not open, it drives net [$net getName]"
      }
    }
  }
}

# Check placement and protection
# FIRM is refused, because the hook before global routing sets every FIRM sequential cell to PLACED, which would
# leave the spare flops free to move.
foreach inst [concat $spares $ties] {
  set status [$inst getPlacementStatus]
  if {$status ni {LOCKED FIXED}} {
    fail "[$inst getName] is $status, not LOCKED or FIXED"
  }
  if {![$inst isDoNotTouch]} {
    fail "[$inst getName] is not do-not-touch"
  }
}

# Measure the distance from the logic to each type
# Distances are Manhattan, between cell centres. The clusters are visited nearest first by the distance to their
# bounding boxes, so a cell stops searching once no box is nearer than its best spare.
proc farthest_logic {logic boxes type_points} {
  set result {}
  foreach {type lists} $type_points {
    dict set result $type {-1 "" 0 0}
  }
  foreach {x y name} $logic {
    set bounds {}
    set index 0
    foreach {x0 y0 x1 y1} $boxes {
      set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
      set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
      lappend bounds [list $index [expr {$dx + $dy}]]
      incr index
    }
    set bounds [lsort -real -index 1 $bounds]
    foreach {type lists} $type_points {
      set best Inf
      foreach pair $bounds {
        lassign $pair index bound
        if {$bound >= $best} {
          break
        }
        foreach {px py} [lindex $lists $index] {
          set distance [expr {abs($x - $px) + abs($y - $py)}]
          if {$distance < $best} {
            set best $distance
          }
        }
      }
      if {$best > [lindex [dict get $result $type] 0]} {
        dict set result $type [list $best $name $x $y]
      }
    }
  }
  return $result
}

set boxes {}
set cluster_order {}
dict for {cluster cells} $members {
  set points [dict create]
  set xs {}
  set ys {}
  foreach inst $cells {
    set name [$inst getName]
    if {![dict exists $type_of $name] || ![$inst isPlaced]} {
      continue
    }
    lassign [centre $inst] x y
    dict lappend points [dict get $type_of $name] $x $y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    continue
  }
  lappend boxes [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]
  lappend cluster_order $points
}
set type_points {}
foreach type [dict keys $kit] {
  set lists {}
  foreach points $cluster_order {
    if {[dict exists $points $type]} {
      lappend lists [dict get $points $type]
    } else {
      lappend lists {}
    }
  }
  lappend type_points $type $lists
}
puts "spare cells: measuring the distance from [expr {[llength $logic] / 3}] logic cells to the spares"
set farthest [farthest_logic $logic $boxes $type_points]

set clusters [llength $expected_clusters]
puts [format "%-18s %4s %8s %6s  %s" type kit expected found "farthest logic cell from its nearest spare of the type (Manhattan um, centre to centre)"]
dict for {type copies} $kit {
  set found [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
  set expected [expr {$copies * $clusters}]
  if {$found != $expected} {
    fail "$found $type spares, $expected expected"
  }
  lassign [dict get $farthest $type] distance name x y
  if {$found == 0} {
    fail "no $type spare at all"
    puts [format "%-18s %4d %8d %6d  none" $type $copies $expected $found]
  } else {
    puts [format "%-18s %4d %8d %6d  %7.1f %s at %.1f %.1f" $type $copies $expected $found $distance $name $x $y]
  }
}

# Count the spares near each group
set reach 500
puts [format "%-14s %8s %16s %15s  (Manhattan from the centres of the group's clusters)" group clusters \
  "spares in $reach um" "flops in $reach um"]
dict for {group count} $groups {
  set group_centres {}
  for {set index 1} {$index <= $count} {incr index} {
    if {[dict exists $centres spare_${group}_$index]} {
      lappend group_centres {*}[dict get $centres spare_${group}_$index]
    }
  }
  set near 0
  set near_flops 0
  foreach inst $spares {
    if {![$inst isPlaced]} {
      continue
    }
    lassign [centre $inst] x y
    foreach {cx cy} $group_centres {
      if {abs($x - $cx) + abs($y - $cy) <= $reach} {
        incr near
        incr near_flops [dict exists $flops [$inst getName]]
        break
      }
    }
  }
  puts [format "%-14s %8d %16d %15d" $group [expr {[llength $group_centres] / 2}] $near $near_flops]
}

# Find the nets a spare flop can join
# A net is followed up through cells with one input, the clock pin of a clock gate and the functional input of a
# clock mux, until it reaches a port or the core clock mux, whose output is core_clk. Inverters on the way are
# counted, because a clock net of the opposite phase is of no use to a spare flop. Nets behind a clock gate are
# counted as leaves of their clock too, but the summary gives their number, since a flop there runs only when
# the gate is enabled.
set core_clock_mux u_clock_reset.u_core_mux.u_test_mux.u_mux
set source_of [dict create]

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [list port $bterm]
    }
  }
  return {none NULL}
}

proc upstream_pin {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    return [$inst findITerm CLK]
  }
  if {[$master findMTerm A0] ne "NULL" && [$master findMTerm S] ne "NULL"} {
    return [$inst findITerm A0]
  }
  set inputs [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set iterm
  }]
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

proc net_source {net} {
  set key [$net getId]
  if {[dict exists $::source_of $key]} {
    return [dict get $::source_of $key]
  }
  lassign [driver_pin $net] driver_type driver
  if {$driver_type eq "none"} {
    set source {none NULL 0 0}
  } elseif {$driver_type eq "port"} {
    set source [list port [$driver getName] 0 0]
  } else {
    set inst [$driver getInst]
    set input [upstream_pin $inst]
    if {[$inst getName] eq $::core_clock_mux} {
      set source {port core_clk 0 0}
    } elseif {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set source [list cell $inst 0 0]
    } else {
      lassign [net_source [$input getNet]] source_type source_name inverted gated
      if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
      if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        set gated 1
      }
      set source [list $source_type $source_name $inverted $gated]
    }
  }
  dict set ::source_of $key $source
  return $source
}

# Name the synchronizer behind a reset
# Synthesis merges a synchronizer's test bypass into gates outside its hierarchy, so the gates' combinational fan-in
# is searched for the synchronizer's flops.
proc reset_domain {inst} {
  set queue [list $inst]
  set seen [dict create]
  set domains {}
  while {[llength $queue] && [dict size $seen] < 64} {
    set queue [lassign $queue cell]
    if {[dict exists $seen [$cell getId]]} {
      continue
    }
    dict set seen [$cell getId] 1
    if {[regexp {^u_clock_reset\.u_([a-z_]+)_reset_sync\.} [$cell getName] -> domain]} {
      lappend domains ${domain}_rst_n
      continue
    }
    if {[[$cell getMaster] isSequential]} {
      continue
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lassign [driver_pin [$iterm getNet]] driver_type driver
        if {$driver_type eq "cell"} {
          lappend queue [$driver getInst]
        }
      }
    }
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] == 1} {
    return [lindex $domains 0]
  }
  return ""
}

proc pin_location {pin_type pin} {
  if {$pin_type eq "cell"} {
    return [centre [$pin getInst]]
  }
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Collect the clock leaf, reset and scan enable nets
# The library allows 8 loads on a net.
set fanout_limit 8
set pin_nets [dict create CLK {} RESET_B {} SCE {}]
foreach inst [$block getInsts] {
  if {[dict exists $cluster_of [$inst getName]]} {
    continue
  }
  foreach pin {CLK RESET_B SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set pin_nets $pin [[$iterm getNet] getId] [$iterm getNet]
    }
  }
}
set room_kinds [dict create CLK {core_clk fe_clk hclk} RESET_B {core_rst_n fe_rst_n hclk_core_rst_n hclk_bus_rst_n} \
  SCE scan_en]
set room_nets [dict create]
set sources [dict create]
set gated_leaves [dict create]
dict for {pin nets} $pin_nets {
  dict for {id net} $nets {
    lassign [driver_pin $net] driver_type driver
    lassign [net_source $net] source_type source inverted gated
    if {$source_type eq "port" && $pin eq "RESET_B"} {
      set kind "port $source"
    } elseif {$source_type eq "port"} {
      set kind $source
    } elseif {$source_type eq "none"} {
      set kind undriven
    } elseif {[string match sg13g2_tie* [[$source getMaster] getName]]} {
      set kind tie
    } elseif {$pin eq "RESET_B" && [set domain [reset_domain $source]] ne ""} {
      set kind $domain
    } else {
      set kind other
    }
    if {$pin eq "CLK" && $inverted} {
      set kind "inverted $kind"
    }
    dict incr sources [list $pin $kind]
    if {$pin eq "CLK" && $gated} {
      dict incr gated_leaves $kind
    }
    if {$kind ni [dict get $room_kinds $pin]} {
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach load [$net getITerms] {
      incr loads [$load isInputSignal]
    }
    dict lappend room_nets $kind [list [$net getName] $loads {*}[pin_location $driver_type $driver]]
  }
}
foreach pin {CLK RESET_B SCE} {
  set parts {}
  foreach key [lsort -dictionary -index 1 [dict keys $sources]] {
    lassign $key source_pin kind
    if {$source_pin ne $pin} {
      continue
    }
    if {$pin eq "CLK" && [dict exists $gated_leaves $kind]} {
      lappend parts "[dict get $sources $key] $kind ([dict get $gated_leaves $kind] behind a clock gate)"
    } else {
      lappend parts "[dict get $sources $key] $kind"
    }
  }
  puts "spare cells: nets on $pin pins by source: [join $parts {, }]"
}
set crowded 0
foreach kind [dict get $room_kinds CLK] {
  if {[dict exists $room_nets $kind]} {
    foreach entry [dict get $room_nets $kind] {
      incr crowded [expr {[lindex $entry 1] > $fanout_limit}]
    }
  }
}
if {$crowded} {
  puts "spare cells: $crowded clock leaf nets drive more than $fanout_limit loads, so the clock tree is not built\
    yet and the clock columns below are coarse"
}

# Report the room near each cluster
# SPARE_ROOM_POINTS (name, x and y in um) replaces the cluster centres, to look at a database with a clock tree but
# no spares.
set room_reach 150
set room_points {}
if {[info exists ::env(SPARE_ROOM_POINTS)] && [string trim $::env(SPARE_ROOM_POINTS)] ne ""} {
  if {[catch {llength $::env(SPARE_ROOM_POINTS)} length] || $length % 3} {
    give_up "SPARE_ROOM_POINTS is not a list of name, x and y triples"
  }
  set room_points $::env(SPARE_ROOM_POINTS)
  puts "spare cells: room measured at the points of SPARE_ROOM_POINTS, not at the cluster centres"
} else {
  dict for {cluster point} $centres {
    lappend room_points $cluster {*}$point
  }
}
set columns [concat {*}[dict values $room_kinds]]
set row_format "%-22s[string repeat { %11s} 5][string repeat { %15s} 2] %11s"
puts "room for a spare flop: nets with fewer than $fanout_limit loads driven from within $room_reach um of the\
  centre (Manhattan), or 0 and the distance to the nearest"
puts [format $row_format cluster {*}$columns]
set nearest_lines {}
foreach {point x y} $room_points {
  set row [list $point]
  set nearest {}
  foreach kind $columns {
    set near 0
    set best Inf
    set best_net ""
    if {[dict exists $room_nets $kind]} {
      foreach entry [dict get $room_nets $kind] {
        lassign $entry net loads net_x net_y
        if {$loads >= $fanout_limit} {
          continue
        }
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$distance <= $room_reach} {
          incr near
        }
        if {$distance < $best} {
          set best $distance
          set best_net $net
        }
      }
    }
    if {$near > 0} {
      lappend row $near
    } elseif {$best_net eq ""} {
      lappend row "0 none"
    } else {
      lappend row [format "0 %.0f" $best]
      lappend nearest [format "%s %s at %.0f um" $kind $best_net $best]
    }
  }
  puts [format $row_format {*}$row]
  if {[llength $nearest]} {
    lappend nearest_lines "$point: [join $nearest {, }]"
  }
}

# Name the nearest nets with room
foreach line $nearest_lines {
  puts "nearest with room, $line"
}

# Give the verdict
set shown 40
foreach failure [lrange $failures 0 [expr {$shown - 1}]] {
  puts "spare cells fault: $failure"
}
if {[llength $failures] > $shown} {
  puts "spare cells fault: [expr {[llength $failures] - $shown}] more faults not shown"
}
if {[llength $failures]} {
  puts "spare cells: [llength $failures] faults"
  puts "SPARE CELLS FAIL"
  exit 1
}
puts "spare cells: [llength $spares] spares ([dict size $used] used) and [llength $ties] tie cells in $clusters clusters as the kit gives"
puts "SPARE CELLS PASS"
