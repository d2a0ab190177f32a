# Scan chain stitching

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin prefix} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${prefix}_[$inst getName]"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Release the pass-through stages held during global placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Group the scan flops by clock source
# Timing-driven placement may have upsized some of them (r14 left 288 flops of other strengths off the chains),
# so every drive strength of the scan flop counts.
set scan_family [regsub {_[0-9]+$} $::env(SCAN_FLOP) {}]
set by_root {}
set root_of {}
foreach inst [$block getInsts] {
  if {![regexp "^${scan_family}_\[0-9\]+\$" [[$inst getMaster] getName]]} {
    continue
  }
  set root [lindex [clock_source [$inst findITerm CLK]] 0]
  dict lappend by_root $root $inst
  dict set root_of $inst $root
}

# Find the first stages of synchronizers
# Each is kept right before its second stage, so that a chain neither ends on it nor loads it
# with another scan input.
set second_of {}
set first_of {}
dict for {inst root} $root_of {
  set next [second_stage $inst]
  if {$next ne "" && [dict exists $root_of $next]} {
    dict set second_of $inst $next
    dict set first_of $next $inst
  }
}
puts "Scan: [dict size $second_of] synchronizer first stages kept ahead of their second stages"

# Order each clock's flops in columns 50 um wide, up one column and down the next
set column_width [expr {50 * $dbu}]
set order {}
set sizes {}
dict for {root members} $by_root {
  lappend sizes [list [llength $members] $root]
}
foreach size [lsort -integer -decreasing -index 0 $sizes] {
  set root [lindex $size 1]
  set keys {}
  foreach inst [dict get $by_root $root] {
    if {[dict exists $first_of $inst]} {
      continue
    }
    lassign [center $inst] x y
    set column [expr {$x / $column_width}]
    lappend keys [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  foreach key [lsort -integer -index 0 [lsort -integer -index 1 $keys]] {
    set inst [lindex $key 2]
    lappend order $inst
    if {[dict exists $second_of $inst]} {
      lappend order [dict get $second_of $inst]
    }
  }
  puts "Scan: [llength [dict get $by_root $root]] flops clocked from $root"
}

# Split into balanced chains
# Where a chain would end on a first stage, the stage pair swaps places with the flop before it.
set total [llength $order]
set starts {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend starts [expr {($chain * $total + $chain_count / 2) / $chain_count}]
}
lappend starts $total
foreach start [lrange $starts 1 end-1] {
  set last [lindex $order [expr {$start - 1}]]
  if {![dict exists $second_of $last]} {
    continue
  }
  set before [lindex $order [expr {$start - 2}]]
  if {[dict exists $second_of $before] || [dict exists $first_of $before]} {
    utl::error FLW 931 "Scan: cannot keep a chain from ending on first stage [$last getName]"
  }
  set order [lreplace $order [expr {$start - 2}] $start $last [dict get $second_of $last] $before]
}

# Stitch each chain from scan_in to its scan_out gate
set lockup_master [$db findMaster $::env(SCAN_LOCKUP)]
set tie_master [$db findMaster sg13g2_tiehi]
set port_buffer_master [$db findMaster sg13g2_buf_1]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $order [lindex $starts $chain] [expr {[lindex $starts [expr {$chain + 1}]] - 1}]]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_flop ""
  foreach inst $members {
    # Insert a lockup latch where the chain changes clock
    # The latch opens while the launching clock is low, so the data holds half a cycle longer.
    if {$previous_flop ne "" && [dict get $root_of $inst] ne [dict get $root_of $previous_flop]} {
      lassign [$previous_flop getLocation] x y
      set name "scan_lockup_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_b"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      puts "Scan: chain $chain changes clock after [$previous_flop getName], lockup latch $name"
      incr lockups
    }
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q scan]
    set previous_flop $inst
  }

  # End on input B of the chain's scan_out gate
  set gate ""
  foreach candidate [$block getInsts] {
    if {[string match "*u_scan_out_gate_$chain" [$candidate getName]]} {
      set gate $candidate
    }
  }
  if {$gate eq ""} {
    utl::error FLW 932 "Scan: no scan_out gate u_scan_out_gate_$chain"
  }
  set tail [$gate findITerm B]
  set old [$tail getNet]
  $tail disconnect
  $tail connect $previous
  if {$old ne "NULL"} {
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }

  # Buffer the scan output port
  # The flow's port buffering leaves these ports bare (the sign-off port_buffers item failed on them in r11 and r14),
  # so a buffer goes between the gate and the pin.
  set gate_output [$gate getFirstOutput]
  set port_net [$gate_output getNet]
  set inner_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  $gate_output disconnect
  $gate_output connect $inner_net
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $inner_net
  [$buffer findITerm X] connect $port_net
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Scan: chain $chain has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
puts "Scan: $total flops in $chain_count chains with $lockups lockup latches"

# Connect the supplies of the port buffers, latches and ties added since the grid was built
global_connect
source [file join [file dirname [info script]] scan_enable_tree.tcl]
