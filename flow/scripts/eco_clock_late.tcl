# Clock ECO on the latest core_clk sinks

# The builder can leave a buffer of the tree's upper levels off the way from its driver to its loads, so that its
# input wire and its output wire both cross the distance (trial x3: clkbuf_2_1_0_core_clk sat 344 um above its
# driver and both of its loads, and the sinks below it set core_clk's insertion delay, 2.709 ns from ref_clk).
# This round moves such a buffer to its loads, but only where its sinks are among the latest of the tree and none
# of them is among the earliest, so that both insertion delay and skew fall. It adds, removes and resizes no cell.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] clock_regroup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

remove_fillers
set before [cell_state $block]

# Start incremental global routing with the flow's layers
source $::env(FASTROUTE_TCL)
set_routing_layers -clock Metal4-Metal5
global_route -start_incremental

# Read the routed extraction of each corner
foreach {corner spef} $::env(ECO_PARASITICS) {
  puts "ECO: $spef for the $corner corner"
  read_spef -corner $corner $spef
}
report_checks -path_delay max -group_path_count 1 -format end > /dev/null

# Walk the core clock tree
# Each buffer gets the span of its sinks' late arrivals, taken from the core clock mux output, so that the figure
# is the same whichever source clock the flow constraints put through the mux. The clock gates are passed through
# (CLK to GCLK) and never moved.
set root_pin [get_pins u_clock_reset.u_core_mux.u_test_mux.u_mux/X]
set ::spans [dict create]
set ::depths [dict create]
set ::sink_arrivals {}
set ::root_arrival [get_property $root_pin arrival_max_rise]
proc late_walk {net depth} {
  set low 1e9
  set high -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set out ""
    if {[regexp {^sg13g2_(buf|inv)} $master]} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal]} {
          set out $candidate
        }
      }
    } elseif {[regexp {^sg13g2_slgcp} $master]} {
      if {$pin ne "CLK"} {
        continue
      }
      set out [$inst findITerm GCLK]
    }
    if {$out ne ""} {
      if {[$out getNet] eq "NULL"} {
        continue
      }
      lassign [late_walk [$out getNet] [expr {$depth + 1}]] sub_low sub_high
      if {[regexp {^sg13g2_(buf|inv)} $master]} {
        dict set ::spans [$inst getName] [list $sub_low $sub_high]
        dict set ::depths [$inst getName] $depth
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {CLK$|^GATE} $pin]} {
      set arrival [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e29} {
        continue
      }
      set sub_low [expr {$arrival - $::root_arrival}]
      set sub_high $sub_low
      lappend ::sink_arrivals $sub_low
    } else {
      continue
    }
    set low [expr {min($low, $sub_low)}]
    set high [expr {max($high, $sub_high)}]
  }
  return [list $low $high]
}
set root_net [[[$block findInst u_clock_reset.u_core_mux.u_test_mux.u_mux] findITerm X] getNet]
lassign [late_walk $root_net 0] earliest latest
if {[llength $::sink_arrivals] == 0} {
  utl::error FLW 972 "Late clock round: no core_clk sink has an arrival"
}
puts [format "ECO: %d core_clk sinks from %.3f to %.3f ns after the core clock mux" [llength $::sink_arrivals] \
  $earliest $latest]

# Move the buffers that make a detour above the latest sinks
# A buffer's detour is the way from its driver to it and on to its loads' centre, less the way from its driver to
# that centre. A buffer moves when its detour exceeds min_detour_um, its latest sink lies within late_window of the
# tree's latest and its earliest sink at least early_guard after the tree's earliest (a move takes up to about
# 0.1 ns off every sink below it). It goes onto the load nearest its loads' centre. The upper levels go first, so
# that each level is judged from its driver's new place.
set late_window 0.04
set early_guard 0.1
set min_detour_um 200
set moved 0
foreach {name depth} [lsort -stride 2 -index 1 -integer -increasing $::depths] {
  lassign [dict get $::spans $name] low high
  if {$high < $latest - $late_window} {
    continue
  }
  set inst [$block findInst $name]
  set loads {}
  set driver ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach source [[$iterm getNet] getITerms] {
        if {[$source isOutputSignal]} {
          set driver $source
        }
      }
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  lassign [clock_regroup_point $driver] dx dy
  lassign [$inst getLocation] x0 y0
  set points [lmap load $loads {clock_regroup_point $load}]
  set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  set detour [expr {(abs($x0 - $dx) + abs($y0 - $dy) + abs($cx - $x0) + abs($cy - $y0)
                     - abs($cx - $dx) - abs($cy - $dy)) / double($dbu)}]
  if {$detour <= $min_detour_um} {
    continue
  }
  if {$low < $earliest + $early_guard} {
    puts [format "ECO: kept %s (depth %d, sinks %.3f to %.3f ns), a detour of %.0f um, above early sinks" \
      $name $depth $low $high $detour]
    continue
  }
  set nearest ""
  set best 0
  foreach load $loads point $points {
    lassign $point px py
    set d [expr {abs($px - $cx) + abs($py - $cy)}]
    if {$nearest eq "" || $d < $best} {
      set best $d
      set nearest [$load getInst]
    }
  }
  lassign [$nearest getLocation] nx ny
  $inst setLocation $nx $ny
  incr moved
  puts [format "ECO: moved %s (depth %d, sinks %.3f to %.3f ns), a detour of %.0f um, to %s at %.1f %.1f" \
    $name $depth $low $high $detour [$nearest getName] [expr {$nx / double($dbu)}] [expr {$ny / double($dbu)}]]
}
puts "ECO: $moved clock buffers moved"

# Legalise the moved buffers and route the changed nets globally
eco_legalize $block $before
set touched [eco_touched_nets $block $before]
eco_route_globally $block $touched
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_clock_global.odb
