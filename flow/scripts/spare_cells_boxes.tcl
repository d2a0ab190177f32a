# Spare cell boxes for the layout picture

read_db $::env(SPARE_BOXES_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(SPARE_BOXES) w]
set count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    puts $out [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    incr count
  }
}
close $out
puts "Spare cells: $count boxes in $::env(SPARE_BOXES)"
