# Pin placement by side

source [file join [file dirname [info script]] floorplan_geometry.tcl]

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spread pins evenly between two points of an edge, each on its nearest track
proc place_pin_row {edge names from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {$edge eq "north" || $edge eq "south"} {
    set layer Metal2
    set pitch 0.48
    set size {0.2 0.72}
  } else {
    set layer Metal3
    set pitch 0.42
    set size {0.72 0.2}
  }
  set count [llength $names]
  set step 0.0
  if {$count > 1} {
    set step [expr {($to - $from) / ($count - 1)}]
  }
  if {$count > 1 && $step < 2.0 * $pitch} {
    utl::error FLW 911 "$count pins do not fit the $edge edge between $from and $to um"
  }
  set index 0
  foreach name $names {
    set position [expr {round(($from + $index * $step) / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $position 0.0] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
      west { set location [list 0.0 $position] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Reset and test pins at the west end of the south edge
set test_pins [concat rst_n ahb_hresetn test_mode scan_en scan_clk [bits scan_in 8] [bits scan_out 8]]
set test_x0 [expr {$core_x0 + 10.0}]
place_pin_row south $test_pins $test_x0 [expr {$test_x0 + 4.8 * ([llength $test_pins] - 1)}]

# Symbol bus at the centre of the south edge, fe_clk in its middle
set symbol_pins [concat [bits sym_data 40] [bits sym_phase 8] sym_first sym_valid sym_ready]
set symbol_pins [linsert $symbol_pins [expr {[llength $symbol_pins] / 2}] fe_clk]
set symbol_span [expr {3.84 * ([llength $symbol_pins] - 1)}]
set die_centre [expr {$die_x1 / 2.0}]
place_pin_row south $symbol_pins [expr {$die_centre - $symbol_span / 2.0}] [expr {$die_centre + $symbol_span / 2.0}]

# Pass-through bus straight across the southern band, bit 0 lowest
place_pin_row west [bits pt_in 257] [expr {$core_y0 + 5.0}] [expr {$band_y1 - 5.0}]
place_pin_row east [bits pt_out 257] [expr {$core_y0 + 5.0}] [expr {$band_y1 - 5.0}]

# AHB pins in the north-west strip, hclk in their middle
set ahb_pins [concat ahb_hsel [bits ahb_haddr 14] [bits ahb_htrans 2] ahb_hwrite [bits ahb_hsize 3] \
  [bits ahb_hburst 3] [bits ahb_hprot 4] ahb_hmastlock ahb_hready [bits ahb_hwdata 32] \
  [bits ahb_hrdata 32] ahb_hreadyout ahb_hresp]
set ahb_pins [linsert $ahb_pins [expr {[llength $ahb_pins] / 2}] hclk]
place_pin_row north $ahb_pins [expr {$core_x0 + 5.0}] [expr {$stack_x0 - $halo_x - 5.0}]

# ref_clk over the channel between the SRAM columns
place_pin_row north ref_clk $channel_x $channel_x

# Fail on a port that has no place yet
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIXED FIRM LOCKED}} {
    utl::error FLW 912 "Port [$bterm getName] has no place on the die edge"
  }
}
