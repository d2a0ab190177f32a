# Scan chain trace

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh trace_chains.tcl NETLIST CHAINS OUTPUT"
  exit 2
}
lassign $argv netlist chain_count output

# Strip escapes from a name
proc clean {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  return $name
}

# Read the netlist
set channel [open $netlist r]
set text [read $channel]
close $channel
puts "Reading [file size $netlist] bytes of $netlist"

set pins_of {}
set cell_of {}
set loads_of {}
set tied {}
set aliases {}
foreach statement [split [regsub -all {\s+} $text " "] ";"] {
  set statement [string trim [regsub -all {\(\*.*?\*\)} $statement ""]]

  # Keep assignments as aliases
  if {[regexp {^assign (\S+) = (\S+)$} $statement -> left right]} {
    dict set aliases [clean $left] [clean $right]
    continue
  }

  if {![regexp {^(sg13g2_\w+|RM_\w+) (\\\S+ |\S+) ?\((.*)\)$} $statement -> cell inst body]} {
    continue
  }
  set inst [clean $inst]
  dict set cell_of $inst $cell
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
    if {$net eq "" || [string index $net 0] eq "\{"} {
      continue
    }
    set net [clean $net]
    dict set pins_of $inst $pin $net
    if {$pin in {L_HI L_LO}} {
      dict set tied $net $inst
    }
    if {$pin ni {Q Q_N X Y L_HI L_LO}} {
      dict lappend loads_of $net [list $inst $pin]
    }
  }
}

# Merge the loads of aliased nets
dict for {left right} $aliases {
  if {[dict exists $loads_of $left]} {
    foreach load [dict get $loads_of $left] {
      dict lappend loads_of $right $load
    }
  }
  if {[dict exists $loads_of $right]} {
    foreach load [dict get $loads_of $right] {
      dict lappend loads_of $left $load
    }
  }
}

set flop_pattern {^sg13g2_sdfrbpq?_[0-9]+$}
set flops {}
dict for {inst cell} $cell_of {
  if {[regexp $flop_pattern $cell]} {
    lappend flops $inst
  }
}
puts "Found [llength $flops] scan flops and [dict size $cell_of] cells"

# Find scan inputs behind buffers
proc scan_sinks {net inverted} {
  global loads_of cell_of pins_of flop_pattern
  set sinks {}
  if {![dict exists $loads_of $net]} {
    return $sinks
  }
  foreach load [dict get $loads_of $net] {
    lassign $load inst pin
    set cell [dict get $cell_of $inst]
    if {[regexp {^sg13g2_(buf|dlygate)} $cell] && $pin eq "A"} {
      if {[dict exists $pins_of $inst X]} {
        lappend sinks {*}[scan_sinks [dict get $pins_of $inst X] $inverted]
      }
    } elseif {[regexp {^sg13g2_inv_} $cell] && $pin eq "A"} {
      if {[dict exists $pins_of $inst Y]} {
        lappend sinks {*}[scan_sinks [dict get $pins_of $inst Y] [expr {!$inverted}]]
      }
    } elseif {[regexp $flop_pattern $cell] && $pin eq "SCD"} {
      lappend sinks [list $inst flop $inverted]
    } elseif {[regexp {^sg13g2_dllrq_} $cell] && $pin eq "D"} {
      lappend sinks [list $inst lockup $inverted]
    } elseif {[regexp {u_scan_out_gate_([0-9]+)$} $inst -> index] && $pin eq "B"} {
      lappend sinks [list $inst "gate $index" $inverted]
    }
  }
  return $sinks
}

# Follow a net through single buffers to the net that leaves them
proc through_buffers {net} {
  global loads_of cell_of pins_of
  while {[dict exists $loads_of $net] && [llength [dict get $loads_of $net]] == 1} {
    lassign [lindex [dict get $loads_of $net] 0] inst pin
    if {![regexp {^sg13g2_buf_} [dict get $cell_of $inst]] || $pin ne "A" || ![dict exists $pins_of $inst X]} {
      break
    }
    set net [dict get $pins_of $inst X]
  }
  return $net
}

# Follow each chain
set failures 0
set on_chain {}
set results {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set inverted 0
  set length 0
  set lockups 0
  set first ""
  set last ""
  set error ""
  while {1} {
    set sinks [scan_sinks $net $inverted]
    if {[llength $sinks] == 0} {
      set error "ends at net $net after $length flops, which reaches no scan input"
      break
    }
    if {[llength $sinks] > 1} {
      set error "branches at net $net after $length flops into [llength $sinks] scan inputs: [lmap sink $sinks {lindex $sink 0}]"
      break
    }
    lassign [lindex $sinks 0] inst kind inverted
    if {[string match "gate *" $kind]} {
      set index [lindex $kind 1]
      set out [through_buffers [dict get $pins_of $inst X]]
      if {$index != $chain || $out ne "scan_out\[$chain\]"} {
        set error "reaches gate $inst, which drives $out"
      }
      break
    }
    if {[dict exists $on_chain $inst]} {
      set error "reaches $inst a second time, which is already on chain [dict get $on_chain $inst]"
      break
    }
    dict set on_chain $inst $chain
    if {$kind eq "lockup"} {
      incr lockups
    } else {
      incr length
      if {$first eq ""} {
        set first $inst
      }
      set last $inst
    }
    if {![dict exists $pins_of $inst Q]} {
      set error "stops at $inst, whose Q is not connected"
      break
    }
    set net [dict get $pins_of $inst Q]
  }
  if {$error ne ""} {
    puts "chain $chain: FAIL, $error"
    incr failures
    continue
  }
  set latches [expr {$lockups == 1 ? "1 lockup latch" : "$lockups lockup latches"}]
  set polarity [expr {$inverted ? "inverting" : "not inverting"}]
  puts [format "chain %d: %4d flops, %s, %s, from %s to %s" $chain $length $latches $polarity $first $last]
  lappend results [list $chain $length $inverted]
}

# Find flops on no chain
# Spare flops (names matching SCAN_SPARE_PATTERN) may stay off the chains, but only with their clock, scan data
# and scan enable tied, so that a flop in use can never pass for a spare.
# Spare flops that a metal-only change has taken (second field of each line of SPARE_USED) stay off the chains with
# their scan data and scan enable tied.
set spare_pattern [expr {[info exists ::env(SCAN_SPARE_PATTERN)] ? $::env(SCAN_SPARE_PATTERN) : ""}]
set taken [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set channel [open $::env(SPARE_USED)]
  foreach line [split [string trim [read $channel]] \n] {
    dict set taken [lindex $line 1] [lindex $line 0]
  }
  close $channel
}
set missing {}
set spares 0
set taken_off 0
foreach inst $flops {
  if {[dict exists $on_chain $inst]} {
    continue
  }
  if {[dict exists $taken $inst]} {
    set loose {}
    foreach pin {SCD SCE} {
      if {![dict exists $pins_of $inst $pin] || ![dict exists $tied [dict get $pins_of $inst $pin]]} {
        lappend loose $pin
      }
    }
    if {[llength $loose] == 0} {
      puts "taken spare flop $inst ([dict get $taken $inst]) off the chains, scan data and scan enable tied"
      incr taken_off
      continue
    }
    puts "FAIL taken spare flop $inst is on no chain and its [join $loose {, }] not tied"
  }
  if {$spare_pattern ne "" && [regexp $spare_pattern $inst]} {
    set loose {}
    foreach pin {CLK SCD SCE} {
      if {![dict exists $pins_of $inst $pin] || ![dict exists $tied [dict get $pins_of $inst $pin]]} {
        lappend loose $pin
      }
    }
    if {[llength $loose] == 0} {
      incr spares
      continue
    }
    puts "FAIL spare flop $inst is on no chain and its [join $loose {, }] not tied"
  }
  lappend missing $inst
}
if {$spare_pattern ne ""} {
  puts "$spares spare flops off the chains, clock, scan data and scan enable tied"
}
if {[llength $missing] > 0} {
  puts "FAIL [llength $missing] scan flops are on no chain, for example [join [lrange $missing 0 2] ", "]"
  incr failures
}

if {$failures > 0} {
  puts "Chain trace FAILED"
  exit 1
}

# Write lengths as plusargs
set channel [open $output w]
foreach result $results {
  lassign $result chain length inverted
  puts $channel "+length$chain=$length"
  puts $channel "+invert$chain=$inverted"
}
close $channel
puts "Chain trace passed: [llength $flops] scan flops on $chain_count chains"
