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

# List the pins over a slew or capacitance limit at any corner
proc eco_limit_pins {check} {
  sta::redirect_string_begin
  report_check_types $check -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin_name]} {
      lappend pins $pin_name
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
