# Boxes of the change for its picture

read_db $::env(CHANGE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc box_line {box} {
  format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]
}

# Write the taken spares
set file [open $::env(CHANGE_ROLES)]
set out [open $::env(CHANGE_SPARES) w]
foreach line [split [string trim [read $file]] \n] {
  set inst [$block findInst [lindex $line 1]]
  puts $out [box_line [$inst getBBox]]
}
close $file
close $out

# Write the routed nets' wire shapes
set file [open $::env(CHANGE_NETS)]
set out [open $::env(CHANGE_WIRES) w]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set shapes 0
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        puts $out [format "%.3f %.3f %.3f %.3f" [expr {[$shape xMin] / $dbu}] [expr {[$shape yMin] / $dbu}] \
          [expr {[$shape xMax] / $dbu}] [expr {[$shape yMax] / $dbu}]]
        incr shapes
      }
    }
  }
}
close $file
close $out
puts "Change picture: $shapes wire shapes"
