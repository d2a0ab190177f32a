# Bad inputs for the floorplan check on release 1.3

source [file join [file dirname [info script]] ../../flow/scripts/scan_common.tcl]
set out $::env(OUT)
file mkdir $out
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Pick the first two spare flops by name
set names {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp -- $::env(SCAN_SPARE_PATTERN) [$inst getName]]} {
    lappend names [$inst getName]
  } else {
    lappend flops $inst
  }
}
set names [lsort -dictionary $names]
if {[llength $names] < 2} {
  puts "Found [llength $names] spare flops, two are needed"
  exit 1
}
puts "Found [llength $names] spare flops"

# Find the clock net of the register nearest a spare
proc nearest_clock {spare} {
  global flops
  lassign [$spare getLocation] x y
  set best ""
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set net [[$flop findITerm CLK] getNet]
    }
  }
  return $net
}

# Write a copy with the clock pin of a spare moved off its tie net
# The database refuses to change a do-not-touch cell or net, so the marks are cleared for the edit and the pin goes
# back to its tie net afterwards, which leaves one fault in each copy.
proc write_moved {name net case} {
  global block out
  set inst [$block findInst $name]
  set iterm [$inst findITerm CLK]
  set tie [$iterm getNet]
  set marks [list [$inst isDoNotTouch] [$tie isDoNotTouch]]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  $iterm disconnect
  if {$net eq "NULL"} {
    puts "Left $name/CLK floating, off [$tie getName], in $case.odb"
  } else {
    set net_mark [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_mark
    puts "Moved $name/CLK from [$tie getName] to clock net [$net getName], in $case.odb"
  }
  write_db $out/$case.odb
  $iterm disconnect
  $iterm connect $tie
  $tie setDoNotTouch [lindex $marks 1]
  $inst setDoNotTouch [lindex $marks 0]
}

set spare [$block findInst [lindex $names 0]]
write_moved [lindex $names 0] [nearest_clock $spare] clocked_spare
write_moved [lindex $names 1] NULL floating_clock

# Take out a lockup latch whose launching flop is behind a clock gate
# The capturing flop is on another clock, so the hop must still ask for a latch when the clocks are compared through
# the gate.
set latch ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_dllrq_* [[$inst getMaster] getName]]} {
    continue
  }
  set launch [data_driver [[$inst findITerm D] getNet]]
  if {$launch ne "" && [string match */GCLK [lindex [clock_source [[$launch getInst] findITerm CLK]] 0]]} {
    set latch $inst
    break
  }
}
if {$latch eq ""} {
  puts "Found no lockup latch behind a clock gate"
  exit 1
}
set capture ""
foreach sink [net_sinks [[$latch findITerm Q] getNet]] {
  if {[[$sink getMTerm] getName] eq "SCD"} {
    set capture $sink
  }
}
set chain_net [[$latch findITerm D] getNet]
[$latch findITerm D] disconnect
$capture disconnect
$capture connect $chain_net
puts "Took [$latch getName] out between [[$launch getInst] getName] and [[$capture getInst] getName]"
write_db $out/bypassed_latch.odb
