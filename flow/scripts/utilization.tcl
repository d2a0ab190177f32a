# Core utilization

read_db $::env(UTIL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area inside the core
# Only masters of type CORE count, as in the floorplan check, so fill, taps and antenna diodes are left out.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "UTILIZATION %s %.2f%% cells %.0f um2 macros %.0f um2 core %.0f um2" [file tail $::env(UTIL_DB)] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Sum the cells whose names match UTIL_PATTERN
if {[info exists ::env(UTIL_PATTERN)] && $::env(UTIL_PATTERN) ne ""} {
  set matched 0
  set matched_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [string match $::env(UTIL_PATTERN) [$inst getName]]} {
      incr matched
      set matched_area [expr {$matched_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  puts [format "MATCHING %s %d cells %.0f um2" $::env(UTIL_PATTERN) $matched $matched_area]
}
