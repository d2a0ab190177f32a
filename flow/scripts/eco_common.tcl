# ECO procedures

# Report setup and hold per corner
# Each line gives the worst slack, the total negative slack and the count of failing endpoints.
proc eco_report_slacks {stage} {
  foreach corner $::env(CORNERS) {
    foreach {side check} {max setup min hold} {
      set worst ""
      set endpoint ""
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set endpoint [get_full_name [get_property $path endpoint]]
        }
      }
      foreach path [find_timing_paths -scenes $corner -path_delay $side -slack_max 0 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
      }
      puts [format "ECO %s %s %s worst %.4f tns %.4f failing %d at %s" $stage $corner $check $worst $total \
              $failing $endpoint]
    }
  }
  puts [format "ECO %s electrical slew %d capacitance %d" $stage [llength [eco_limit_pins -max_slew]] \
          [llength [eco_limit_pins -max_capacitance]]]
}

# List the pins over a slew or capacitance limit at any corner, or within a share of it
# With a margin of 0.05, a pin counts once its slack is under 5% of its limit.
proc eco_limit_pins {check {margin 0.0}} {
  sta::redirect_string_begin
  report_check_types $check -max_count 2000 -digits 5 -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> pin_name \
           limit value slack]} {
      if {$slack < $margin * $limit} {
        lappend pins $pin_name
      }
    }
  }
  return [lsort -unique $pins]
}

# Find wires that the detailed router reads back wrongly
# Its reader joins a segment that ends in an extension to a perpendicular segment at its other end and then stops
# with DRT-1010 on a diagonal wire (r09's first ECO, pt_out[1] and four more). Such nets are routed again.
proc eco_misread_nets {block} {
  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    $decoder begin $wire
    set ends [dict create]
    set extended {}
    set layer ""
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op <= $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
        set last ""
        continue
      }
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
        set last ""
        continue
      }
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set along [expr {[lindex $last 0] == [lindex $point 0] ? "vertical" : "horizontal"}]
        dict lappend ends "$layer $last" $along
        dict lappend ends "$layer $point" $along
        if {$op == $odb::dbWireDecoder_POINT_EXT} {
          lappend extended "$layer $last"
        }
      }
      set last $point
    }
    foreach key $extended {
      if {[llength [lsort -unique [dict get $ends $key]]] > 1} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Destroy the wires of the given nets
proc eco_destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Record each cell's master, place and nets
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

# Legalise new, moved and resized cells only
# Unchanged cells are locked for the placer, so that their wires stay valid.
proc eco_legalize {block before} {
  set after [cell_state $block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [dict get $after $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Collect the nets whose pins changed or moved, and destroy their wires
# A cell that only got a new net on one pin, such as a flop behind a new delay cell, keeps the wires of its other
# pins, its clock among them.
proc eco_touched_nets {block before} {
  set after [cell_state $block]
  set touched [dict create]
  set added 0
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    set nets [lindex $state 3]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[lrange [dict get $before $name] 0 2] ne [lrange $state 0 2]} {
      lappend nets {*}[lindex [dict get $before $name] 3]
    } else {
      set nets {}
      foreach old_net [lindex [dict get $before $name] 3] new_net [lindex $state 3] {
        if {$old_net ne $new_net} {
          lappend nets $old_net $new_net
        }
      }
    }
    foreach net_name $nets {
      set net [$block findNet $net_name]
      if {$net_name ne "" && $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched $net_name $net
      }
    }
  }
  set removed 0
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      incr removed
      foreach net_name [lindex $state 3] {
        set net [$block findNet $net_name]
        if {$net_name ne "" && $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set touched $net_name $net
        }
      }
    }
  }
  set destroyed [eco_destroy_wires [dict values $touched]]
  puts "ECO: $added cells added, $removed removed, [dict size $touched] nets touched, $destroyed wires destroyed"
  return [dict values $touched]
}

# List the signal and clock nets that have neither wires nor guides
proc eco_unguided_nets {block} {
  set missing {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
      lappend missing $net
    }
  }
  return $missing
}

# Route the touched nets globally
# The global router reroutes only the nets that change while it runs incrementally, and the edits ran before, so
# one pin of each touched net is connected again. Read back from a routed database, the detailed wires fill the
# gcells beyond the router's model, so it reports congestion that the detailed router does not meet on the few
# nets it routes again. Every net must end with wires or guides.
proc eco_route_globally {block touched} {
  foreach net $touched {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental -allow_congestion
  set missing [eco_unguided_nets $block]
  if {[llength $missing]} {
    puts "ECO: [llength $missing] nets without wires or guides, routed globally again: [lmap net [lrange $missing 0 9] {$net getName}]"
    global_route -start_incremental
    foreach net $missing {
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
    }
    global_route -end_incremental -allow_congestion
    set missing [eco_unguided_nets $block]
    if {[llength $missing]} {
      utl::error FLW 960 "[llength $missing] nets still have neither wires nor guides: [lmap net [lrange $missing 0 9] {$net getName}]"
    }
  }
}
