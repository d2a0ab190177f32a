# Spare cells

# SPARE_KIT lists the cells of one cluster as master and count pairs. SPARE_CLUSTERS lists each group of clusters
# as a name, a count and a regular expression for the names (without escapes) of the logic cells it serves. The clusters of a group lie at the centres of
# that logic's cells, found by k-means on their placed locations, and each cluster is a block of fixed cells on the
# rows nearest its centre. Every input is tied low through a tie cell of its own cluster, and outputs stay open.
# The flow sources this file inside a procedure, so the procedures below share their state through globals.
set block [ord::get_db_block]
set db [ord::get_db]
set ::spare_dbu [$block getDbUnitsPerMicron]
set dbu $::spare_dbu
set ::spare_gap_sites $::env(SPARE_GAP_SITES)
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set tie_fanout $::env(SPARE_TIE_FANOUT)

proc spare_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Find the centres of a group by k-means
# Seeds are the medians of equal slices along the wider spread axis, so the result repeats exactly.
proc spare_centres {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set xs_sorted [lsort -real $xs]
  set ys_sorted [lsort -real $ys]
  set total [llength $points]
  set axis [expr {([lindex $xs_sorted end] - [lindex $xs_sorted 0]) >= ([lindex $ys_sorted end] - [lindex $ys_sorted 0]) ? 0 : 1}]
  set ordered [lsort -real -index $axis $points]
  set centres {}
  for {set slice 0} {$slice < $count} {incr slice} {
    lappend centres [lindex $ordered [expr {int(($slice + 0.5) * $total / $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy number
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$number + 1}]]
    }
    set centres [lmap sum $sums centre $centres {
      lassign $sum sx sy number
      expr {$number > 0 ? [list [expr {$sx / $number}] [expr {$sy / $number}]] : $centre}
    }]
  }
  return $centres
}

# Collect the free stretches of each row
# A row is cut by every fixed cell on it, the SRAMs' rows being cut already. Stretches are kept in sites.
set ::spare_free_rows {}
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set y_low [$row_box yMin]
  set y_high [$row_box yMax]
  set origin [$row_box xMin]
  set sites [$row getSiteCount]
  set used {}
  foreach box $fixed_boxes {
    lassign $box x_low box_y_low x_high box_y_high
    if {$box_y_low < $y_high && $box_y_high > $y_low} {
      set first [expr {max(0, ($x_low - $origin) / $site_width)}]
      set last [expr {min($sites, ($x_high - $origin + $site_width - 1) / $site_width)}]
      if {$first < $last} {
        lappend used [list $first $last]
      }
    }
  }
  lappend ::spare_free_rows [list $row $origin $y_low $site_width $sites [lsort -integer -index 0 $used]]
}

proc spare_site_free {row_entry first count} {
  lassign $row_entry row origin y_low site_width sites used
  if {$first < 0 || $first + $count > $sites} {
    return 0
  }
  foreach span $used {
    lassign $span low high
    if {$low < $first + $count && $high > $first} {
      return 0
    }
  }
  return 1
}

# Place a cluster's cells on the rows nearest its centre
# Cells go left to right within a window of the cluster's width, row by row outwards from the centre, each followed
# by a gap of SPARE_GAP_SITES sites to leave pin access to the router.
proc spare_place_cluster {centre cells} {
  upvar #0 spare_free_rows free_rows spare_dbu dbu spare_gap_sites gap_sites
  lassign $centre cx cy
  set cx [expr {round($cx * $dbu)}]
  set cy [expr {round($cy * $dbu)}]
  set total 0
  foreach cell $cells {
    set total [expr {$total + [[$cell getMaster] getWidth]}]
  }
  set height [[[lindex $cells 0] getMaster] getHeight]
  set rows_wanted [expr {max(1, int(ceil(sqrt(double($total) / $height))))}]
  set window [expr {2 * $total / $rows_wanted}]

  # Keep the block off the core's edges
  # The pass-through's stage flops and the port cells stand in columns along the edges, which a cluster there
  # would push inwards.
  set core [[ord::get_db_block] getCoreArea]
  set margin [expr {round($::env(SPARE_EDGE_MARGIN) * $dbu)}]
  set cx [expr {min(max($cx, [$core xMin] + $margin + $window / 2), [$core xMax] - $margin - $window / 2)}]
  set cy [expr {min(max($cy, [$core yMin] + $margin), [$core yMax] - $margin)}]
  set order [lsort -integer -index 1 [lmap entry $free_rows {
    list $entry [expr {abs([lindex $entry 2] + $height / 2 - $cy)}]
  }]]
  set placed 0
  foreach pair $order {
    set entry [lindex $pair 0]
    lassign $entry row origin y_low site_width sites used
    set site [expr {($cx - $window / 2 - $origin) / $site_width}]
    set end [expr {($cx + $window / 2 - $origin) / $site_width}]
    while {$placed < [llength $cells] && $site < $end} {
      set cell [lindex $cells $placed]
      set width [expr {[[$cell getMaster] getWidth] / $site_width}]
      if {[spare_site_free $entry $site [expr {$width + $gap_sites}]]} {
        $cell setOrient [$row getOrient]
        $cell setLocation [expr {$origin + $site * $site_width}] $y_low
        $cell setPlacementStatus LOCKED
        lappend used [list $site [expr {$site + $width + $gap_sites}]]
        set site [expr {$site + $width + $gap_sites}]
        incr placed
      } else {
        incr site
      }
    }
    set index [lsearch -exact -index 0 $free_rows $row]
    lset free_rows $index 5 $used
    if {$placed == [llength $cells]} {
      break
    }
  }
  if {$placed < [llength $cells]} {
    error "Spare cells: no room for a cluster at [expr {$cx / $dbu}] [expr {$cy / $dbu}]"
  }
}

# Build each cluster
set clusters 0
set spares 0
set ties 0
set kept {}
foreach {group count pattern} $::env(SPARE_CLUSTERS) {
  set points {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  if {[llength $points] < $count} {
    error "Spare cells: group $group matches [llength $points] cells"
  }
  set index 0
  foreach centre [spare_centres $points $count] {
    incr index
    set prefix spare_${group}_$index
    set cells {}
    set tie_net NULL
    set tie_nets {}
    set tie_loads $tie_fanout
    set tie_count 0
    set number 0
    foreach {master_name copies} $::env(SPARE_KIT) {
      set master [$db findMaster $master_name]
      set inputs [spare_inputs $master]
      for {set copy 0} {$copy < $copies} {incr copy} {
        if {$tie_loads + [llength $inputs] > $tie_fanout} {
          incr tie_count
          set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie_count]
          # A net named as its cell reads back from SPEF as pins of that cell (STA-1652), hence the suffix
          set tie_net [odb::dbNet_create $block ${prefix}_tie_${tie_count}_net]
          [$tie findITerm L_LO] connect $tie_net
          lappend cells $tie
          lappend tie_nets $tie_net
          set tie_loads 0
        }
        incr number
        set cell [odb::dbInst_create $block $master ${prefix}_[string map {sg13g2_ ""} $master_name]_$number]
        foreach pin $inputs {
          [$cell findITerm $pin] connect $tie_net
        }
        lappend cells $cell
        incr tie_loads [llength $inputs]
      }
    }
    spare_place_cluster $centre $cells
    lappend kept {*}$cells {*}$tie_nets
    set box_x [lmap cell $cells {expr {[lindex [$cell getLocation] 0] / double($dbu)}}]
    set box_y [lmap cell $cells {expr {[lindex [$cell getLocation] 1] / double($dbu)}}]
    set low_x [tcl::mathfunc::min {*}$box_x]
    set high_x [tcl::mathfunc::max {*}$box_x]
    set low_y [tcl::mathfunc::min {*}$box_y]
    set high_y [tcl::mathfunc::max {*}$box_y]
    set offset [expr {abs(($low_x + $high_x) / 2 - [lindex $centre 0]) + abs(($low_y + $high_y) / 2 - [lindex $centre 1])}]
    puts [format "Spare cells: cluster %-22s centre %7.1f %7.1f, %2d spares and %2d ties in %6.1f to %6.1f x %6.1f to %6.1f um, %5.1f um off" \
      $prefix {*}$centre $number $tie_count $low_x $high_x $low_y $high_y $offset]
    incr clusters
    incr spares $number
    incr ties $tie_count
  }
}
puts "Spare cells: $spares spares and $ties tie cells in $clusters clusters"

# Connect the supplies, then keep the spares from repair and resizing
global_connect
foreach object $kept {
  $object setDoNotTouch 1
}
