# Clock tree trials on a tree database
#
# Run from the flow on 4_cts.odb with TRIAL set to 0 (tree as built), 1 (buffers moved to the centre of their
# loads) or 2 (long nets split by a repeater), for example:
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow FLOW_VARIANT=base run \
#     RUN_SCRIPT=$PWD/flow/scripts/clock_tree_trials.tcl TRIAL=1
# It routes globally and prints the register arrival spread of core_clk from the global routes. The records of r19
# to r23 give its results; neither change went into the flow.

# Move tree buffers that the legalizer left far from their loads
# The builder places the branch points of its tree geometrically. Those that fall inside the SRAM stack are
# legalized to the nearest rows, mostly along the stack's south edge, so in r19 a level-7 buffer at the edge drove
# leaves in a bank channel up to 990 um away across the SRAMs, and a level-4 net carried 591 fF to eight such
# buffers (1.01 ns in one stage, extracted). Working from the leaves up, each buffer that stands over 100 um from
# the centre of its loads moves there, so the long wire becomes its single input wire; a centre inside an SRAM
# goes to the nearest edge of the SRAM's halo. The legalizer then takes each to a free site nearby.
proc relocate_clock_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {100 * $dbu}]
  lassign $::env(SRAM_HALO) halo_x halo_y
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $halo_x * $dbu}] [expr {[$box yMin] - $halo_y * $dbu}] \
        [expr {[$box xMax] + $halo_x * $dbu}] [expr {[$box yMax] + $halo_y * $dbu}]]
    }
  }

  # Order the non-leaf tree buffers by depth below the root, deepest first
  set buffers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_* $name] && ![string match clkbuf_leaf_* $name]} {
      set depth 0
      set driver $inst
      while {1} {
        set input [[$driver findITerm A] getNet]
        set next ""
        if {$input ne "NULL"} {
          foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
              set next [$iterm getInst]
            }
          }
        }
        if {$next eq "" || $depth > 20} {
          break
        }
        set driver $next
        incr depth
      }
      lappend buffers [list $depth $inst]
    }
  }

  set moved 0
  foreach entry [lsort -integer -decreasing -index 0 $buffers] {
    set inst [lindex $entry 1]
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads
      }
    }
    if {$loads == 0} {
      continue
    }
    set x [expr {$sum_x / $loads}]
    set y [expr {$sum_y / $loads}]
    set box [$inst getBBox]
    set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    if {$distance <= $limit} {
      continue
    }
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set options [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $options] 0] gap x y
      }
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "Clock buffers: $moved of [llength $buffers] tree buffers moved to the centre of their loads"
}

# Split long tree nets with a repeater at the centre of their loads
proc split_clock_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {150 * $dbu}]
  lassign $::env(SRAM_HALO) halo_x halo_y
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $halo_x * $dbu}] [expr {[$box yMin] - $halo_y * $dbu}] \
        [expr {[$box xMax] + $halo_x * $dbu}] [expr {[$box yMax] + $halo_y * $dbu}]]
    }
  }
  set split 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend loads $iterm
      }
    }
    if {[llength $loads] < 3} {
      continue
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    set box [$inst getBBox]
    if {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2) <= $limit} {
      continue
    }
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set options [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $options] 0] gap x y
      }
    }
    set master [$inst getMaster]
    set repeater [odb::dbInst_create $block $master "clkrep_$split"]
    set out [odb::dbNet_create $block "clkrep_${split}_net"]
    $out setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    [$repeater findITerm X] connect $out
    [$repeater findITerm A] connect $net
    $repeater setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
    incr split
  }
  puts "Clock nets: $split long tree nets split by a repeater at their loads"
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
if {$::env(TRIAL) == 1} { relocate_clock_buffers ; detailed_placement }
if {$::env(TRIAL) == 2} { split_clock_nets ; detailed_placement }
source [file join [file dirname [info script]] pre_global_route.tcl]
global_route -congestion_iterations 30 -allow_congestion
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints cuesta_jta_mode_b.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set mode mode_b
set corner grt
# Walk a clock tree to its sinks
# Buffers, inverters and the test muxes are passed through. Any other cell input, such as the core clock mux
# gates, ends the walk without being a sink. The core clock mux's own control flops sit on the raw source pins
# beside the gates and are timed by their own paths, so they are not counted as sinks of either tree.
proc tree_sinks {net} {
  set sinks {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dly|mux2)} $master]} {
        if {[regexp {^sg13g2_mux2} $master] && ![string match *test_mux.u_mux [$inst getName]]} {
          continue
        }
        if {[regexp {^sg13g2_mux2} $master] && [[$iterm getMTerm] getName] eq "S"} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[string match u_clock_reset.u_core_mux.* [$inst getName]]} {
        continue
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {CLK$|^GATE} [[$iterm getMTerm] getName]]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Report the source trunks
# Each source net reaches the core clock mux through its own trunk, so each mode has one live trunk.
foreach {source pin} {fe_clk u_clock_reset.u_core_mux.u_gate_fe/A ref_clk u_clock_reset.u_core_mux.u_gate_ref/A} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival ne ""} {
    puts [format "SKEW %s %s trunk %s to the core clock mux %.3f ns" $mode $corner $source $arrival]
  }
}

# Measure each tree
set block [ord::get_db_block]
set core_net [[[$block findInst u_clock_reset.u_core_mux.u_test_mux.u_mux] findITerm X] getNet]
set ref_net [[$block findBTerm ref_clk] getNet]
set failures 0
foreach {tree net} [list core_clk $core_net ref_clk $ref_net] {
  set sinks [tree_sinks $net]
  set late {}
  set early {}
  set worst_sink ""
  set worst 0.0
  set unclocked 0
  foreach name $sinks {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts "SKEW ERROR sink $name not found in the timing graph"
      exit 1
    }
    set arrival [get_property $pin arrival_max_rise]
    set arrival_early [get_property $pin arrival_min_rise]
    if {$arrival eq "" || $arrival_early eq ""} {
      incr unclocked
      continue
    }
    lappend late $arrival
    lappend early $arrival_early
    if {$arrival > $worst} {
      set worst $arrival
      set worst_sink $name
    }
  }
  if {[llength $late] == 0} {
    puts "SKEW ERROR $tree has no clocked sinks in $mode"
    exit 1
  }
  set regs {}
  set macros {}
  foreach name $sinks {
    set a [get_property [get_pins $name] arrival_max_rise]
    if {$a eq ""} continue
    if {[string match *u_macro* $name]} {lappend macros [list $a $name]} else {lappend regs [list $a $name]}
  }
  set regs [lsort -real -index 0 $regs]
  set n [llength $regs]
  puts "DIST $tree regs n=$n min=[lindex $regs 0] p1=[lindex $regs [expr {$n/100}]] p50=[lindex $regs [expr {$n/2}]] p99=[lindex $regs [expr {$n*99/100}]] max=[lindex $regs end]"
  foreach m [lsort -real -index 0 $macros] {puts "MACRO $m"}
  foreach r [lrange $regs end-15 end] {puts "LATE $r"}
  foreach r [lrange $regs 0 10] {puts "EARLY $r"}
  set late [lsort -real $late]
  set early [lsort -real $early]
  set insertion [lindex $late end]
  set skew [expr {[lindex $late end] - [lindex $late 0]}]
  puts [format "SKEW %s %s %s sinks=%d unclocked=%d insertion_min=%.3f insertion_max=%.3f skew=%.3f early_min=%.3f parasitics=%s worst=%s" \
    $mode $corner $tree [llength $late] $unclocked [lindex $late 0] $insertion $skew [lindex $early 0] $parasitics $worst_sink]

  # Judge against the specification
  # Skew is judged in every mode and corner, insertion from the source pins at the slow corner of the functional
  # modes. A tree with unclocked sinks fails, because its figures would leave them out.
  if {$skew > 0.6} {
    puts [format "SKEW FAIL %s %s %s skew %.3f ns over 0.6 ns" $mode $corner $tree $skew]
    incr failures
  }
  if {$corner eq "slow" && $mode ne "shift" && $insertion > 2.7} {
    puts [format "SKEW FAIL %s %s %s insertion %.3f ns over 2.7 ns" $mode $corner $tree $insertion]
    incr failures
  }
  if {$unclocked > 0} {
    puts "SKEW FAIL $mode $corner $tree $unclocked sinks carry no clock"
    incr failures
  }
}
if {$failures} {
  puts "SKEW RESULT FAIL $mode $corner"
  exit 1
}
puts "SKEW RESULT PASS $mode $corner"
