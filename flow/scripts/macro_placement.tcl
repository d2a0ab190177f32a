# SRAM placement

source [file join [file dirname [info script]] floorplan_geometry.tcl]

# Find the banks by master and order them by name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [$sram_master getName] && [string match u_bins.* [$inst getName]]} {
    dict set banks [$inst getName] $inst
  }
}
set bank_names [lsort -dictionary [dict keys $banks]]
if {[llength $bank_names] != 8} {
  utl::error FLW 921 "Expected 8 SRAM banks under u_bins, found [llength $bank_names]"
}

# Rows from the north edge: R0 with pins down, bank channel, MX with pins up, gap, and again
set row_y [list \
  [expr {$stack_y1 - $sram_height}] \
  [expr {$stack_y1 - 2 * $sram_height - $bank_channel}] \
  [expr {$stack_y1 - 3 * $sram_height - $bank_channel - $row_gap}] \
  [expr {$stack_y1 - 4 * $sram_height - 2 * $bank_channel - $row_gap}]]
set row_orient {R0 MX R0 MX}

# Place banks 0 to 3 down the west column and 4 to 7 down the east column
set index 0
foreach name $bank_names {
  set column [expr {$index / 4}]
  set row [expr {$index % 4}]
  set x [expr {$stack_x0 + $column * ($sram_width + $column_gap)}]
  place_at [dict get $banks $name] $x [lindex $row_y $row] [lindex $row_orient $row] FIRM
  puts [format "Bank %d: %s at (%.2f, %.2f) %s" $index $name $x [lindex $row_y $row] [lindex $row_orient $row]]
  incr index
}
