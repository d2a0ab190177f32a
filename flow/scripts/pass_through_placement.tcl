# Pass-through placement

source [file join [file dirname [info script]] floorplan_geometry.tcl]

# Pass-through stages beside their pins
# Stage 1 goes to the west edge and stage 2 to the east edge, in bit order up the band's rows.
# They are held during global placement only, because the placer has no pull on them: a stage
# sits anywhere on the straight line between its pins at the same wire length.
set band_rows [expr {int(floor(($band_y1 - $core_y0) / $row_height))}]
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [expr {round(([[$row getBBox] yMin] / double($dbu) - $core_y0) / $row_height)}] [$row getOrient]
}
set width 257
set stage1 {}
set stage2 {}
for {set bit 0} {$bit < $width} {incr bit} {
  foreach {port pin list} {pt_in D stage1 pt_out Q stage2} {
    set net [[$block findBTerm "$port\[$bit\]"] getNet]
    set flop ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin && [regexp {dfrbp} [[[$iterm getInst] getMaster] getName]]} {
        set flop [$iterm getInst]
      }
    }
    if {$flop eq ""} {
      utl::error FLW 922 "$port\[$bit\] is not wired straight to a flip-flop $pin pin"
    }
    lappend $list $flop
  }
}
set per_row [expr {int(ceil(double($width) / $band_rows))}]
foreach {stage edge} [list $stage1 west $stage2 east] {
  set slot {}
  set bit 0
  foreach flop $stage {
    set row [expr {int(($bit + 0.5) * $band_rows / $width)}]
    dict incr slot $row
    set column [expr {[dict get $slot $row] - 1}]
    set flop_width [expr {[[$flop getMaster] getWidth] / double($dbu)}]
    set y [expr {$core_y0 + $row * $row_height}]
    if {$edge eq "west"} {
      set x [expr {$core_x0 + $column * $flop_width}]
    } else {
      set x [expr {$core_x1 - ($column + 1) * $flop_width}]
    }
    place_at $flop $x $y [dict get $row_orients $row] FIRM
    incr bit
  }
}
puts "Pass-through: $width flip-flops a side in $band_rows rows, at most $per_row to a row"
