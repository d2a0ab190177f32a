# STATUS.UNCORRECTABLE in spare cells

read_db $::env(UNC_INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

proc fail {message} {
  puts "Uncorrectable ECO: $message"
  exit 1
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc master {inst} {
  [$inst getMaster] getName
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  $iterm getNet
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# Find the one load of a net on a cell type and pin
proc load_on {net cell pin} {
  set found {}
  foreach iterm [loads $net] {
    if {[master [$iterm getInst]] eq $cell && [[$iterm getMTerm] getName] eq $pin} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    fail "[$net getName] has [llength $found] loads on $cell/$pin, expected one"
  }
  lindex $found 0
}

# Follow a net back through buffers and delay cells to its logic driver
proc logic_driver {net} {
  while 1 {
    set iterm [driver $net]
    if {$iterm eq ""} {
      fail "[$net getName] has no driver"
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [master $inst]]} {
      return $inst
    }
    set net [pin_net $inst A]
  }
}

# Index the registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?dfrbp} [master $inst]] && ![string match spare_* [$inst getName]]} {
    regsub {\$_\w+$} [string map {\\ {}} [$inst getName]] {} name
    dict set registers $name $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    fail "no register $name"
  }
  dict get $::registers $name
}

# Find the nets of the change
# upd_valid and upd_counter[4] enter through their flops' unused Q_N outputs: upd_valid's Q already drives eight
# loads, and upd_counter[4]'s Q net, routed again with a new branch, came 2.4% over the antenna rule (r52).
set valid_flop [register u_decoder.u_burst_tracker.upd_valid]
set head_flop [register u_decoder.u_burst_tracker.upd_counter\[4\]]
set counter_nets [lmap bit {0 1 2 3} {pin_net [register "u_decoder.u_burst_tracker.upd_counter\[$bit\]"] Q}]
foreach flop [list $valid_flop $head_flop] {
  if {[pin_net $flop Q_N] ne "NULL"} {
    fail "[$flop getName]'s Q_N is taken"
  }
}

# The zeroing state of the bin engine's clear sequence, clear_state == 2
set state0_net [pin_net [register u_bins.clear_state\[0\]] Q]
set state1_net [pin_net [register u_bins.clear_state\[1\]] Q]
set zeroing_net ""
foreach iterm [loads $state0_net] {
  set gate [$iterm getInst]
  if {[master $gate] ne "sg13g2_nor2_1"} {
    continue
  }
  set other [pin_net $gate [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
  set inverter [driver $other]
  if {$inverter ne "" && [master [$inverter getInst]] eq "sg13g2_inv_1"
      && [pin_net [$inverter getInst] A] eq $state1_net} {
    set zeroing_net [pin_net $gate Y]
  }
}
if {$zeroing_net eq ""} {
  fail "no gate decodes clear_state == 2"
}

# The saturation term of STATUS bit 3 gives the test mode net, the STATUS select and the read enable
set saturated_seen_net [pin_net [register u_ahb.u_saturated_sync.sync_stage\[1\]] Q]
set saturated_term [load_on $saturated_seen_net sg13g2_nor2b_1 B_N]
set test_mode_net [pin_net $saturated_term A]
set status_gate [load_on [pin_net $saturated_term Y] sg13g2_a22oi_1 B1]
set status_select_net [pin_net $status_gate B2]
set read_gate [load_on [pin_net $status_gate Y] sg13g2_o21ai_1 A2]
set read_block_net [pin_net $read_gate A1]
if {[logic_driver [pin_net [register u_ahb.ahb_hrdata\[3\]] D]] ne $read_gate} {
  fail "STATUS bit 3's read gate does not drive ahb_hrdata\[3\]"
}

# STATUS bit 4 reads the complement of the bit 4 value through one inverter
set hrdata4 [register u_ahb.ahb_hrdata\[4\]]
set data4_net [pin_net $hrdata4 D]
set data4_inverter [[driver $data4_net] getInst]
if {[master $data4_inverter] ne "sg13g2_inv_1" || [llength [loads $data4_net]] != 1} {
  fail "ahb_hrdata\[4\] is not driven by an inverter alone"
}
set value4_n_net [pin_net $data4_inverter A]

# Collect the free spares by cluster
# A spare is free while each of its inputs is on a tie net and its outputs are open.
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+_[0-9]+)_[a-z0-9]+_[0-9]+_[0-9]+$} [$inst getName]] || [string match *tie* [master $inst]]} {
    continue
  }
  regexp {^spare_(.+_[0-9]+)_[a-z0-9]+_[0-9]+_[0-9]+$} [$inst getName] -> cluster
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set free 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp {_tie_[0-9]+_net$} [$net getName]])} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares $cluster $inst
  }
}
puts "Uncorrectable ECO: [llength [concat {*}[dict values $spares]]] free spares in [dict size $spares] clusters"

# Pick the cluster for a group of gates
# The cluster with the shortest longest distance to the cells that the group joins is taken, so that no new net
# grows long enough to need an antenna fix.
proc nearest_cluster {anchors} {
  set best ""
  dict for {cluster insts} $::spares {
    set point [center [lindex $insts 0]]
    set length 0.0
    foreach inst $anchors {
      set length [expr {max($length, [distance $point [center $inst]])}]
    }
    if {$best eq "" || $length < $best_length} {
      set best $cluster
      set best_length $length
    }
  }
  foreach inst $anchors {
    puts [format "Uncorrectable ECO: anchor %s at (%.0f, %.0f)" [$inst getName] {*}[center $inst]]
  }
  return $best
}

set taken {}
proc take {cluster cell role} {
  set by_name [dict create]
  foreach inst [dict get $::spares $cluster] {
    dict set by_name [$inst getName] $inst
  }
  foreach name [lsort -dictionary [dict keys $by_name]] {
    set inst [dict get $by_name $name]
    if {[master $inst] eq $cell && [lsearch -exact $::taken $inst] < 0} {
      lappend ::taken $inst
      lappend ::roles [list $role [$inst getName] $cell {*}[center $inst]]
      return $inst
    }
  }
  fail "no free $cell in cluster $cluster"
}

set roles {}
set core_cluster [nearest_cluster [concat $valid_flop $head_flop [lmap net $counter_nets {[driver $net] getInst}] \
                                     [[driver $zeroing_net] getInst] [register u_ahb.u_saturated_sync.sync_stage\[0\]]]]
set bus_cluster [nearest_cluster [list [register u_ahb.u_saturated_sync.sync_stage\[1\]] $hrdata4 $status_gate $read_gate]]
puts "Uncorrectable ECO: core side from cluster $core_cluster, bus side from cluster $bus_cluster"

set low01_gate [take $core_cluster sg13g2_nor2_1 low01_n]
set low23_gate [take $core_cluster sg13g2_nor2_1 low23_n]
set low_gate [take $core_cluster sg13g2_nand2_1 low_any]
set none_inverter [take $core_cluster sg13g2_inv_1 low_none]
set head_gate [take $core_cluster sg13g2_nor2_1 head]
set keep_gate [take $core_cluster sg13g2_a21oi_1 keep_n]
set next_gate [take $core_cluster sg13g2_nor2_1 flag_next]
set flag_flop [take $core_cluster sg13g2_sdfrbp_1 u_bins.uncorrectable]
set flag_buffer [take $bus_cluster sg13g2_buf_8 flag_arrival]
set sync0_flop [take $bus_cluster sg13g2_sdfrbp_1 u_ahb.u_uncorrectable_sync.sync_stage\[0\]]
set sync1_flop [take $bus_cluster sg13g2_sdfrbp_1 u_ahb.u_uncorrectable_sync.sync_stage\[1\]]
set seen_delay [take $bus_cluster sg13g2_dlygate4sd3_1 seen_n]
set seen_gate [take $bus_cluster sg13g2_nor2_1 seen_term]
set select_gate [take $bus_cluster sg13g2_nand2_1 status_term_n]
set data4_gate [take $bus_cluster sg13g2_o21ai_1 data4]

# Find the clock leaves
# A leaf is a net of the tree's leaf buffers with no clock gate above it, so that its loads are clocked in every
# cycle of their clock.
proc ungated {net} {
  while 1 {
    set iterm [driver $net]
    if {$iterm eq ""} {
      return 1
    }
    set cell [master [$iterm getInst]]
    if {[string match *slgcp* $cell]} {
      return 0
    }
    if {![regexp {^sg13g2_(buf|inv)} $cell]} {
      return 1
    }
    set net [pin_net [$iterm getInst] A]
  }
}

proc load_center {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [loads $net] {
    lassign [center [$iterm getInst]] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
    incr count
  }
  list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]
}

proc clock_leaf {pattern point need} {
  set best ""
  foreach net [$::block getNets] {
    if {![regexp $pattern [$net getName]]} {
      continue
    }
    set count [llength [loads $net]]
    if {$count + $need > $::fanout_limit || ![ungated $net]} {
      continue
    }
    set length [distance $point [load_center $net]]
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  if {$best eq ""} {
    fail "no leaf net like $pattern with room for $need"
  }
  puts [format "Uncorrectable ECO: clock leaf %s, %d loads, %.0f um from the new flops" [$best getName] \
    [llength [loads $best]] $best_length]
  return $best
}

# Find a reset net with room
# The reset tree of a reference register is the buffer tree below the first driver that is not a buffer.
proc reset_net {reference point need} {
  set net [pin_net $reference RESET_B]
  while {[set iterm [driver $net]] ne "" && [regexp {^sg13g2_buf} [master [$iterm getInst]]]} {
    set net [pin_net [$iterm getInst] A]
  }
  set tree [list $net]
  set best ""
  for {set index 0} {$index < [llength $tree]} {incr index} {
    set net [lindex $tree $index]
    set count [llength [loads $net]]
    foreach iterm [loads $net] {
      if {[regexp {^sg13g2_buf} [master [$iterm getInst]]]} {
        lappend tree [pin_net [$iterm getInst] X]
      }
    }
    if {$count + $need > $::fanout_limit} {
      continue
    }
    set length [distance $point [load_center $net]]
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  if {$best eq ""} {
    fail "no net of [[lindex $tree 0] getName]'s reset tree has room for $need"
  }
  puts [format "Uncorrectable ECO: reset net %s of %s's tree, %d loads, %.0f um from the new flops" [$best getName] \
    [[lindex $tree 0] getName] [llength [loads $best]] $best_length]
  return $best
}

set core_leaf [clock_leaf {^clknet_leaf_[0-9]+_core_clk$} [center $flag_flop] 1]
set bus_leaf [clock_leaf {^clknet_[0-9]+_[0-9]+__leaf_hclk_tree$} [center $sync0_flop] 2]
set core_reset [reset_net [register u_bins.saturated] [center $flag_flop] 1]
set bus_reset [reset_net [register u_ahb.u_saturated_sync.sync_stage\[1\]] [center $sync0_flop] 2]

# Check the fanout room of the tapped nets
foreach net [concat $counter_nets $zeroing_net $test_mode_net $status_select_net $read_block_net $value4_n_net] {
  if {[llength [loads $net]] + 1 > $fanout_limit} {
    fail "[$net getName] has no room for another load"
  }
}

# Reconnect the spares
# The database refuses to reconnect a pin of a do-not-touch cell or net, so the marks are cleared here and set
# again below. Every net whose pins change is written out, since it is routed again.
set touched [dict create]
set marked {}
proc unmark {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::marked $object
  }
}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  unmark $inst
  if {$old ne "NULL"} {
    unmark $old
    $iterm disconnect
    dict set ::touched [$old getName] 1
  }
  unmark $net
  $iterm connect $net
  dict set ::touched [$net getName] 1
}
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name exists"
  }
  odb::dbNet_create $::block $name
}

# Build the flag
set valid_n [new_net uncorrectable_valid_n]
set head_bit_n [new_net uncorrectable_counter4_n]
set low01_n [new_net uncorrectable_low01_n]
set low23_n [new_net uncorrectable_low23_n]
set low_any [new_net uncorrectable_low_any]
set low_none [new_net uncorrectable_low_none]
set head [new_net uncorrectable_head]
set keep_n [new_net uncorrectable_keep_n]
set flag_next [new_net uncorrectable_next]
set flag [new_net uncorrectable]
connect $valid_flop Q_N $valid_n
connect $head_flop Q_N $head_bit_n
connect $low01_gate A [lindex $counter_nets 0]
connect $low01_gate B [lindex $counter_nets 1]
connect $low01_gate Y $low01_n
connect $low23_gate A [lindex $counter_nets 2]
connect $low23_gate B [lindex $counter_nets 3]
connect $low23_gate Y $low23_n
connect $low_gate A $low01_n
connect $low_gate B $low23_n
connect $low_gate Y $low_any
connect $none_inverter A $low_any
connect $none_inverter Y $low_none
connect $head_gate A $valid_n
connect $head_gate B $head_bit_n
connect $head_gate Y $head
connect $keep_gate A1 $head
connect $keep_gate A2 $low_none
connect $keep_gate B1 $flag
connect $keep_gate Y $keep_n
connect $next_gate A $keep_n
connect $next_gate B $zeroing_net
connect $next_gate Y $flag_next
connect $flag_flop D $flag_next
connect $flag_flop CLK $core_leaf
connect $flag_flop RESET_B $core_reset
connect $flag_flop Q $flag

# Pass it to hclk and into STATUS bit 4
# The flag's net runs about 520 um to the bus side and ends on a spare sg13g2_buf_8 beside the synchronizer, whose
# input gate is three times a flop's D: ending on the flop's D, the routed net was twice over the antenna rule
# (397 against 200 on Metal4, r52).
# The synchronizer runs on an ungated hclk leaf and ahb_hrdata behind the hclk clock gate, whose clock comes about
# 0.28 ns later at the fast corner, so the STATUS term passes a delay cell, as bit 3's does, to keep hold.
set flag_arrived [new_net uncorrectable_arrived]
set seen [new_net uncorrectable_sync]
set sync_n [new_net uncorrectable_sync_n]
set seen_n [new_net uncorrectable_seen_n]
set seen_term [new_net uncorrectable_seen_term]
set status_term_n [new_net uncorrectable_status_term_n]
set data4 [new_net uncorrectable_read_data]
foreach flop [list $sync0_flop $sync1_flop] {
  connect $flop CLK $bus_leaf
  connect $flop RESET_B $bus_reset
}
connect $flag_buffer A $flag
connect $flag_buffer X $flag_arrived
connect $sync0_flop D $flag_arrived
connect $sync0_flop Q $seen
connect $sync1_flop D $seen
connect $sync1_flop Q_N $sync_n
connect $seen_delay A $sync_n
connect $seen_delay X $seen_n
connect $seen_gate A $test_mode_net
connect $seen_gate B $seen_n
connect $seen_gate Y $seen_term
connect $select_gate A $seen_term
connect $select_gate B $status_select_net
connect $select_gate Y $status_term_n
connect $data4_gate A1 $read_block_net
connect $data4_gate A2 $status_term_n
connect $data4_gate B1 $value4_n_net
connect $data4_gate Y $data4
connect $hrdata4 D $data4

# Disconnect the old inverter
# It keeps its input, and its output net, left without a load, is removed, since the router stops on a pin that no
# guide reaches.
set old_net [pin_net $data4_inverter Y]
unmark $data4_inverter
[$data4_inverter findITerm Y] disconnect
dict set touched [$old_net getName] 1
odb::dbNet_destroy $old_net
foreach object $marked {
  $object setDoNotTouch 1
}

# Report the change
puts "Uncorrectable ECO: [llength $taken] spares taken, [dict size $touched] nets touched"
set file [open $::env(UNC_ROLES) w]
foreach role $roles {
  puts $file [format "%s %s %s %.2f %.2f" {*}$role]
  puts [format "Uncorrectable ECO: %-44s %-34s %-20s (%.1f, %.1f)" {*}$role]
}
close $file
set file [open $::env(UNC_TOUCHED) w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
foreach {name net} [list zeroing $zeroing_net test_mode $test_mode_net status_select $status_select_net \
                      read_block $read_block_net value4_n $value4_n_net core_leaf $core_leaf bus_leaf $bus_leaf \
                      core_reset $core_reset bus_reset $bus_reset] {
  puts "Uncorrectable ECO: net $name [$net getName], [llength [loads $net]] loads"
}

# Write the do-not-touch marks and the locked cells
# The route step reads the layout back from DEF, which carries no do-not-touch mark and reads LOCKED back as FIRM.
set file [open $::env(UNC_MARKS) w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $file "inst [$inst getName]"
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    puts $file "locked [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $file "net [$net getName]"
  }
}
close $file
write_db $::env(UNC_OUTPUT_DB)
