# Core clock mux placement

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the core_clk sinks
set mux [$block findInst u_clock_reset.u_core_mux.u_test_mux.u_mux]
if {$mux eq "NULL"} {
  utl::error FLW 930 "core clock mux u_clock_reset.u_core_mux.u_test_mux.u_mux not found"
}
set core_net [[$mux findITerm X] getNet]
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
    continue
  }
  if {[$iterm getInst] eq $mux} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr sinks
}
if {$sinks < 1000} {
  utl::error FLW 931 "core_clk has $sinks sinks before the tree; expected every core register and SRAM clock pin"
}
set centre_x [expr {round($sum_x / $sinks)}]
set centre_y [expr {round($sum_y / $sinks)}]
puts [format "Core clock mux: %d sinks, centroid (%.1f, %.1f) um" $sinks \
  [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]

# Move the mux and its control to the centroid
# The gates, the merge, the test mux and the enable flops go together, so that the two source trunks end at
# one point. The legalizer then takes them to the nearest free sites.
set group [dict create]
foreach inst [$block getInsts] {
  if {[string match u_clock_reset.u_core_mux.* [$inst getName]]} {
    dict set group [$inst getName] $inst
  }
}

# Take along the gates that feed the group alone
# Synthesis names the mux's own gates anonymously, so they are found by connection: a combinational cell joins
# the group when every load it drives is already in it.
for {set level 0} {$level < 4} {incr level} {
  foreach inst [dict values $group] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set candidate [$driver getInst]
        if {[dict exists $group [$candidate getName]] || [[$candidate getMaster] isSequential]
            || [[$candidate getMaster] getType] ne "CORE"} {
          continue
        }
        set private 1
        foreach load [[$driver getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $group [[$load getInst] getName]]} {
            set private 0
          }
        }
        if {$private} {
          dict set group [$candidate getName] $candidate
        }
      }
    }
  }
}
# Take along the lockup latches that follow the group's flops in a chain
# Each latch is clocked from the net of the flop before it, so left at the flop's old place it stretches that clock
# net across the die (r14: scan_lockup_4 at the west edge put 482 ps of clock slew on the mux's fe_clk flops).
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]] || [string match *_tie [$inst getName]]} {
    continue
  }
  set driver [data_driver [[$inst findITerm D] getNet]]
  if {$driver ne "" && [dict exists $group [[$driver getInst] getName]]} {
    dict set group [$inst getName] $inst
    set tie [$block findInst "[$inst getName]_tie"]
    if {$tie ne "NULL"} {
      dict set group [$tie getName] $tie
    }
  }
}

set moved 0
foreach inst [dict values $group] {
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
  incr moved
}
detailed_placement

# Fix the group in place
# In r09 a later step moved the test mux 181 um north of the gates, which put 94 fF of wire on the merged clock.
foreach inst [dict values $group] {
  $inst setPlacementStatus FIRM
}
set box [$mux getBBox]
puts [format "Core clock mux: %d cells moved, test mux at (%.1f, %.1f) um" $moved \
  [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
