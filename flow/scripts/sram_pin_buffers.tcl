# SRAM pin buffers

source [file join [file dirname [info script]] floorplan_geometry.tcl]

# Drive each SRAM input pin from a buffer under the pin
# r17's slew misses (up to 1.79 ns against the pins' 0.595 ns) and its hold misses were on the write data,
# address and enable nets. A write data flop also feeds its bank's increment logic, so its net ran from the logic
# to a pin anywhere along the 700 um edge behind a single-strength driver, and the hold cells went wherever repair
# found room. A buffer at each pin splits the pin off the logic's net and gives hold repair a short stub beside the
# pin. The buffers sit just outside the halo, in the rows nearest the pins, and are held through global placement.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set halo_y [lindex $::env(SRAM_HALO) 1]
set pin_pattern {^(B_DIN|B_ADDR|A_ADDR)\[[0-9]+\]$|^(A_MEN|B_MEN)$}

set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [expr {round([[$row getBBox] yMin] / double($dbu) * 1000)}] [$row getOrient]
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}

set count 0
foreach sram $srams {
  set box [$sram getBBox]
  set faces_south [expr {[$sram getOrient] eq "R0"}]
  set bank [regsub -all {[^0-9]} [lindex [split [$sram getName] .] 1] {}]

  # Collect the pins in x order
  set pins {}
  foreach iterm [$sram getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp $pin_pattern $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend pins [list [expr {$x / double($dbu)}] $iterm $name]
  }

  # Fill the rows outward from the pin edge, each buffer at the first free site at or after its pin
  set row_ends {}
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin pin_x iterm name
    set x [expr {$core_x0 + round(($pin_x - $buffer_width / 2.0 - $core_x0) / $site_width) * $site_width}]
    for {set row 0} {1} {incr row} {
      if {$faces_south} {
        set y [expr {$core_y0 + (floor(([$box yMin] / double($dbu) - $halo_y - $core_y0) / $row_height) - 1 - $row) * $row_height}]
      } else {
        set y [expr {$core_y0 + (ceil(([$box yMax] / double($dbu) + $halo_y - $core_y0) / $row_height) + $row) * $row_height}]
      }
      set end [expr {[dict exists $row_ends $row] ? [dict get $row_ends $row] : -1e9}]
      if {$x >= $end - 1e-6 || $row >= 3} {
        set x [expr {max($x, $end)}]
        break
      }
    }
    dict set row_ends $row [expr {$x + $buffer_width}]

    set pin_net [$iterm getNet]
    set buffer_name "sram_pin_buffer_${bank}_[regsub -all {[\[\]]} $name {}]"
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    set net [odb::dbNet_create $block "${buffer_name}_out"]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $pin_net
    place_at $buffer $x $y [dict get $row_orients [expr {round($y * 1000)}]] FIRM
    incr count
  }
}
puts "SRAM pin buffers: $count buffers of [$buffer_master getName]"
