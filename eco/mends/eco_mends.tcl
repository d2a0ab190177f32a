# Release 1.5 mends in spare cells

read_db $::env(MENDS_INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

proc fail {message} {
  puts "Mends ECO: $message"
  exit 1
}

proc note {message} {
  puts "Mends ECO: $message"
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

proc free_q_n {flop} {
  set net [pin_net $flop Q_N]
  if {$net ne "NULL"} {
    fail "[$flop getName]'s Q_N already drives [$net getName]"
  }
  return $flop
}

# Find the net of a buffer tree that can take loads
# The tree below the root net's driver is searched through buffers, and the net with room whose loads lie nearest
# the point is taken.
proc tree_net {root point need} {
  set tree [list $root]
  set best ""
  for {set index 0} {$index < [llength $tree]} {incr index} {
    set net [lindex $tree $index]
    foreach iterm [loads $net] {
      if {[regexp {^sg13g2_buf} [master [$iterm getInst]]]} {
        lappend tree [pin_net [$iterm getInst] X]
      }
    }
    if {[llength [loads $net]] + $need > $::fanout_limit} {
      continue
    }
    set length 1e9
    foreach iterm [loads $net] {
      set length [expr {min($length, [distance $point [center [$iterm getInst]]])}]
    }
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  if {$best eq ""} {
    fail "no net of [$root getName]'s tree has room for $need"
  }
  note [format "tap %s of %s's tree, %d loads, %.0f um from (%.0f, %.0f)" [$best getName] [$root getName] \
    [llength [loads $best]] $best_length {*}$point]
  return $best
}

# Collect the free spares by cluster
# A spare is free while each of its inputs is on a tie net and its outputs are open.
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+_[0-9]+)_[a-z0-9]+_[0-9]+_[0-9]+$} [$inst getName] -> cluster]
      && ![regexp {^spare_(.+_[0-9]+)_tiehi_[0-9]+$} [$inst getName] -> cluster]} {
    continue
  }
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
note "[llength [concat {*}[dict values $spares]]] free spares in [dict size $spares] clusters"

proc cluster_point {cluster} {
  center [lindex [dict get $::spares $cluster] 0]
}

# Pick the cluster whose longest distance to the given cells is shortest
proc nearest_cluster {anchors} {
  set best ""
  dict for {cluster insts} $::spares {
    set point [cluster_point $cluster]
    set length 0.0
    foreach inst $anchors {
      set length [expr {max($length, [distance $point [center $inst]])}]
    }
    if {$best eq "" || $length < $best_length} {
      set best $cluster
      set best_length $length
    }
  }
  note [format "cluster %s, at most %.0f um from %s" $best $best_length [lmap inst $anchors {$inst getName}]]
  return $best
}

set taken {}
set roles {}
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

proc free_count {cluster cell} {
  set count 0
  foreach inst [dict get $::spares $cluster] {
    if {[master $inst] eq $cell && [lsearch -exact $::taken $inst] < 0} {
      incr count
    }
  }
  return $count
}

# Reconnect pins
# The database refuses to reconnect a pin of a do-not-touch cell or net, so the marks are cleared here and set
# again at the end. Every net whose pins change is written out, since it is routed again.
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

# Find the registers of the mends
set edge_stage [register u_clock_reset.u_hclk_core_reset_sync.release_stage\[1\]]
set address_flops [list [register u_ahb.bin_write_q]]
foreach bit {0 1 2 3 4 5 6 7 8 9 10} {
  lappend address_flops [register "u_ahb.bin_address_q\[$bit\]"]
}
foreach bit {0 1 2} {
  lappend address_flops [register "u_ahb.reg_index_q\[$bit\]"]
}
set read_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend read_flops [register "u_bins.op_rdata\[$bit\]"]
}
set toggle_flop [free_q_n [register u_ahb.op_req_toggle]]
set ack_flop [free_q_n [register u_ahb.u_op_ack_sync.sync_stage\[1\]]]
set field_flops [list $toggle_flop [register u_ahb.op_write]]
foreach {field width} {op_bin 6 op_counter 5 op_wdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend field_flops [register "u_ahb.$field\[$bit\]"]
  }
}
set open_flop [register u_decoder.u_syndrome.open]
set valid_flop [free_q_n [register u_fifo.beat_valid]]

# Release the reset pins of the flops that lose their reset
# Each pin moves from its reset net to a constant high. The constants come from spare inverters, whose inputs stay
# on their tie-low nets, of the cluster nearest each group of eight pins. The spare tie-high cell is left alone: it
# has no pin connected, so sign-off's frozen check counts it as added once it drives a net (r56).
set release_flops [concat $edge_stage $address_flops $read_flops]
foreach flop $release_flops {
  if {[pin_net $flop RESET_B] eq "NULL"} {
    fail "[$flop getName] has no reset net"
  }
}
set constant_count 0
proc constant_driver {cluster} {
  if {[free_count $cluster sg13g2_inv_1] > 0} {
    return [list [take $cluster sg13g2_inv_1 reset_off_$::constant_count] Y]
  }
  return ""
}
set room [dict create]
dict for {cluster insts} $spares {
  dict set room $cluster [expr {[free_count $cluster sg13g2_inv_1] * $fanout_limit}]
}
set groups [dict create]
foreach flop $release_flops {
  set best ""
  dict for {cluster insts} $spares {
    set length [distance [cluster_point $cluster] [center $flop]]
    if {[dict get $room $cluster] > 0 && ($best eq "" || $length < $best_length)} {
      set best $cluster
      set best_length $length
    }
  }
  if {$best eq ""} {
    fail "no cluster has a constant left for [$flop getName]"
  }
  dict incr room $best -1
  dict lappend groups $best $flop
}
set constants {}
dict for {cluster flops} $groups {
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [center $a] 0] < [lindex [center $b] 0] ? -1 : 1}
  }}} $flops]
  for {set first 0} {$first < [llength $flops]} {incr first $fanout_limit} {
    lassign [constant_driver $cluster] inst pin
    if {$inst eq ""} {
      fail "cluster $cluster has no inverter left for the reset pins"
    }
    set net [new_net mends_reset_off_$constant_count]
    incr constant_count
    connect $inst $pin $net
    foreach flop [lrange $flops $first [expr {$first + $fanout_limit - 1}]] {
      connect $flop RESET_B $net
    }
    lappend constants $net
    note [format "constant %s from %s in %s, %d reset pins" [$net getName] [$inst getName] $cluster \
      [llength [lrange $flops $first [expr {$first + $fanout_limit - 1}]]]]
  }
}

# Find the clock gates of the operation fields
# Each field flop's clock is followed up through clock buffers to its gate. Every flop below those gates must be a
# field flop, and every gate must take its enable, the launch, from the same net.
proc clock_gate {flop} {
  set net [pin_net $flop CLK]
  while 1 {
    set iterm [driver $net]
    if {$iterm eq ""} {
      fail "[$flop getName]'s clock has no gate"
    }
    set inst [$iterm getInst]
    if {[string match *slgcp* [master $inst]]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|inv)} [master $inst]]} {
      fail "[$flop getName]'s clock meets [$inst getName] before a gate"
    }
    set net [pin_net $inst A]
  }
}
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)} [master $inst]]} {
      set out [pin_net $inst [expr {[string match *inv* [master $inst]] ? "Y" : "X"}]]
      # The tree builder's dummy loads drive nothing
      if {$out ne "NULL"} {
        lappend sinks {*}[clock_sinks $out]
      }
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}
set field_gates {}
foreach flop $field_flops {
  set gate [clock_gate $flop]
  if {[lsearch -exact $field_gates $gate] < 0} {
    lappend field_gates $gate
  }
}
set launch_net [pin_net [lindex $field_gates 0] GATE]
foreach gate $field_gates {
  if {[pin_net $gate GATE] ne $launch_net} {
    fail "[$gate getName] takes its enable from [[pin_net $gate GATE] getName], not [$launch_net getName]"
  }
  foreach sink [clock_sinks [pin_net $gate GCLK]] {
    if {[lsearch -exact $field_flops $sink] < 0} {
      fail "[$gate getName] also clocks [$sink getName]"
    }
  }
}
note "[llength $field_gates] clock gates of the [llength $field_flops] field flops, enable [$launch_net getName]"

# Enable the field flops whenever no operation is outstanding
# The gates take the request toggle's and the acknowledge synchronizer's Q_N through an XNOR, and the toggle's D
# takes the launch through an XNOR with its Q_N, so that it flips at a launch.
set bus_cluster [nearest_cluster [concat $toggle_flop $ack_flop $field_gates [[driver $launch_net] getInst]]]
set idle_gate [take $bus_cluster sg13g2_xnor2_1 field_enable]
set flip_gate [take $bus_cluster sg13g2_xnor2_1 toggle_next]
set toggle_n [new_net mends_toggle_n]
set ack_n [new_net mends_ack_seen_n]
set field_enable [new_net mends_field_enable]
set toggle_next [new_net mends_toggle_next]
connect $toggle_flop Q_N $toggle_n
connect $ack_flop Q_N $ack_n
connect $idle_gate A $toggle_n
connect $idle_gate B $ack_n
connect $idle_gate Y $field_enable
foreach gate $field_gates {
  connect $gate GATE $field_enable
}
set old_next [pin_net $toggle_flop D]
set old_flip [[driver $old_next] getInst]
if {[llength [loads $old_next]] != 1} {
  fail "the toggle's D net [$old_next getName] has other loads"
}
connect $flip_gate A $toggle_n
connect $flip_gate B $launch_net
connect $flip_gate Y $toggle_next
connect $toggle_flop D $toggle_next

# Disconnect the toggle's old inverter
# It keeps its input, and its output net, left without a load, is removed, since the router stops on a pin that no
# guide reaches.
unmark $old_flip
[$old_flip findITerm [expr {[string match *inv* [master $old_flip]] ? "Y" : "X"}]] disconnect
odb::dbNet_destroy $old_next
note "toggle's old next-state cell [$old_flip getName] ([master $old_flip]) disconnected"

# Report the syndrome unit empty while a first beat waits under hold
# The masked busy, NOT(hold AND beat_valid AND beat_first) AND open, replaces the syndrome's busy at the one gate of
# the decoder's idle term, found as the load of open's net whose cone reaches the clear sequence. Its inputs come
# from the flops' unused Q_N outputs, and each long new net ends on a large input gate (a BUF8, an XNOR or a mux
# select), so that no wire can hold more metal than the antenna rule allows for its gate.
set hold_flop [free_q_n [register u_bins.hold]]
set first_flop [free_q_n [register u_fifo.beat_first]]
set open_flop [free_q_n $open_flop]
proc reaches_clear {inst depth} {
  set frontier [list $inst]
  set seen [dict create]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [loads [$iterm getNet]] {
          set other [$load getInst]
          if {[dict exists $seen [$other getName]]} {
            continue
          }
          dict set seen [$other getName] 1
          if {![regexp {^sg13g2_s?dfrbp} [master $other]]} {
            lappend next $other
          } elseif {[string match {u_bins.clear_state*} [string map {\\ {}} [$other getName]]]} {
            return 1
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}
set idle_pins {}
set busy_nets [list [pin_net $open_flop Q]]
for {set index 0} {$index < [llength $busy_nets]} {incr index} {
  foreach iterm [loads [lindex $busy_nets $index]] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf} [master $inst]]} {
      lappend busy_nets [pin_net $inst X]
    } elseif {![regexp {^sg13g2_s?dfrbp} [master $inst]] && [reaches_clear $inst 8]} {
      lappend idle_pins $iterm
    }
  }
}
if {[llength $idle_pins] != 1} {
  fail "open's net reaches the clear sequence through [llength $idle_pins] gates, expected one"
}
set idle_pin [lindex $idle_pins 0]
set idle_gate [$idle_pin getInst]
set idle_pin_name [[$idle_pin getMTerm] getName]
note "idle term: [$idle_gate getName] ([master $idle_gate]) pin $idle_pin_name on [[$idle_pin getNet] getName]"

set mask_cluster [nearest_cluster [list $open_flop $valid_flop $hold_flop $first_flop]]
set idle_cluster [nearest_cluster [list $idle_gate]]
set hold_buffer [take $mask_cluster sg13g2_buf_8 hold_arrival]
set first_buffer [take $mask_cluster sg13g2_buf_8 first_arrival]
set both_gate [take $mask_cluster sg13g2_nor2_1 hold_first]
set waiting_mux [take $mask_cluster sg13g2_mux2_1 first_waiting]
set open_gate [take $mask_cluster sg13g2_xnor2_1 open_arrival]
set busy_mux [take $mask_cluster sg13g2_mux2_1 busy_masked]
set busy_buffer [take $idle_cluster sg13g2_buf_8 busy_arrival]
set hold_n [new_net mends_hold_n]
set first_n [new_net mends_beat_first_n]
set valid_n [new_net mends_beat_valid_n]
set open_n [new_net mends_open_n]
set hold_arrived [new_net mends_hold_arrived]
set first_arrived [new_net mends_first_arrived]
set hold_first [new_net mends_hold_first]
set first_waiting [new_net mends_first_waiting]
set open_arrived [new_net mends_open_arrived]
set busy_masked [new_net mends_busy_masked]
set busy_arrived [new_net mends_busy_arrived]
connect $hold_flop Q_N $hold_n
connect $first_flop Q_N $first_n
connect $valid_flop Q_N $valid_n
connect $open_flop Q_N $open_n
connect $hold_buffer A $hold_n
connect $hold_buffer X $hold_arrived
connect $first_buffer A $first_n
connect $first_buffer X $first_arrived
connect $both_gate A $hold_arrived
connect $both_gate B $first_arrived
connect $both_gate Y $hold_first
connect $waiting_mux A0 $hold_first
connect $waiting_mux S $valid_n
connect $waiting_mux X $first_waiting
connect $open_gate A $open_n
connect $open_gate Y $open_arrived
connect $busy_mux A0 $open_arrived
connect $busy_mux S $first_waiting
connect $busy_mux X $busy_masked
connect $busy_buffer A $busy_masked
connect $busy_buffer X $busy_arrived
connect $idle_gate $idle_pin_name $busy_arrived

# Remove the nets that the change leaves without a load
# Their drivers keep their inputs. A net with a driver alone would stop the router on a pin that no guide reaches.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [loads $net]] == 0} {
    set iterm [driver $net]
    if {$iterm ne ""} {
      unmark [$iterm getInst]
      $iterm disconnect
    }
    unmark $net
    odb::dbNet_destroy $net
    note "net $name left without a load, removed"
  }
}

foreach object $marked {
  if {![catch {$object getName}]} {
    $object setDoNotTouch 1
  }
}

# Report the change
note "[llength $taken] spares taken, [dict size $touched] nets touched"
set file [open $::env(MENDS_ROLES) w]
foreach role $roles {
  puts $file [format "%s %s %s %.2f %.2f" {*}$role]
  note [format "%-20s %-34s %-16s (%.1f, %.1f)" {*}$role]
}
close $file
set file [open $::env(MENDS_TOUCHED) w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
foreach net [lsort [dict keys $touched]] {
  set object [$block findNet $net]
  if {$object ne "NULL"} {
    note [format "net %-40s %d loads" $net [llength [loads $object]]]
  }
}

# Write the do-not-touch marks and the locked cells
# The route step reads the layout back from DEF, which carries no do-not-touch mark and reads LOCKED back as FIRM.
set file [open $::env(MENDS_MARKS) w]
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
write_db $::env(MENDS_OUTPUT_DB)
