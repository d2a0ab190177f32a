# SRAM clock pins off the tree builder

# Detach the SRAM clock pins before the tree is built
# On core_clk the builder gave the sixteen SRAM clock pins a branch of their own and balanced it coarsely against
# the registers: r16's latest sinks were SRAM clock pins. Behind a buffer of their own placed before the tree,
# they came 0.2 to 0.3 ns later still (run r19's tree trials). Detached, the tree serves the registers alone, and
# each SRAM is hung on the register tree afterwards (sram_clock_attach).
proc sram_clock_detach {} {
  set detached 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin {A_CLK B_CLK} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
        incr detached
      }
    }
  }
  puts "SRAM clock pins: $detached detached before the tree"
}

# Hang each SRAM's clock pins on a leaf of the register tree
# A leaf with at most six flip-flops near the pins takes them directly, so the leaf stays within the fanout limit
# of 8. Where every leaf near the pins is full, a buffer of the leaf's own size at the pins is driven from a
# leaf-driving net with room, one level up, so that the pins still arrive about when the leaves' flops do. Failing
# both within reach, the nearest of either kind serves, and the report gives its distance.
proc sram_clock_attach {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  set parents {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set sinks 0
    set drives_leaves 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
        if {[string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
          set drives_leaves 1
        }
      }
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match clkbuf_leaf_* [$inst getName]] && $sinks <= 6} {
      lappend leaves [list $x $y $net $inst]
    } elseif {$drives_leaves && $sinks <= 7} {
      lappend parents [list $x $y $net $inst]
    }
  }

  set attached 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pins [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]
    lassign [[lindex $pins 0] getAvgXY] found ax ay
    lassign [[lindex $pins 1] getAvgXY] found bx by
    set x [expr {($ax + $bx) / 2}]
    set y [expr {($ay + $by) / 2}]
    set choice ""
    foreach {candidates reach} [list $leaves 150 $parents 300 [concat $leaves $parents] 1e6] {
      set best ""
      set best_distance 0
      foreach candidate $candidates {
        lassign $candidate cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      if {$best ne "" && $best_distance <= $reach * $dbu} {
        set choice $best
        break
      }
    }
    if {$choice eq ""} {
      utl::error FLW 950 "no tree leaf or leaf driver with room for [$inst getName]'s clock pins"
    }
    lassign $choice cx cy net driver
    if {[lsearch -exact $leaves $choice] >= 0} {
      set leaves [lsearch -all -inline -not -exact $leaves $choice]
      set how "leaf [$net getName]"
    } else {
      set parents [lsearch -all -inline -not -exact $parents $choice]
      set master [$driver getMaster]
      set name "sram_clock_buffer_$attached"
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm A] connect $net
      set how "new [$master getName] $name on [$net getName]"
      set net [odb::dbNet_create $block "${name}_out"]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      set offset [expr {([$inst getOrient] eq "R0" ? -20 : 20) * $dbu}]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y + $offset}]
      $buffer setPlacementStatus PLACED
    }
    foreach iterm $pins {
      $iterm connect $net
    }
    puts [format "SRAM clock pins: %s on %s, %.0f um from the pins" [$inst getName] $how \
      [expr {$best_distance / double($dbu)}]]
    incr attached
  }
  detailed_placement
  puts "SRAM clock pins: $attached SRAMs hung on the register tree"
}
