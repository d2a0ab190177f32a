# Abstract, netlists and pin list

foreach name {VIEW_DB VIEWS VIEW_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "VIEWS ERROR $name is not set"
    exit 1
  }
}
set views $::env(VIEWS)
set reports $::env(VIEW_REPORTS)
file mkdir $views $reports
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the abstract
# Every layer that holds a shape is blocked over the whole outline, so the chip routes nothing across the block
# below TopMetal2. The supply straps on TopMetal1 stay pins.
write_abstract_lef -bloat_occupied_layers $views/cuesta_jta.lef

# Write the netlists
write_verilog -remove_cells [find_physical_only_masters] $views/cuesta_jta.v
write_verilog -include_pwr_gnd $views/cuesta_jta_pg.v

# List every pin shape
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
set channel [open $reports/pins.tsv w]
puts $channel "#die\t[um [$die xMin]]\t[um [$die yMin]]\t[um [$die xMax]]\t[um [$die yMax]]"
puts $channel "#core\t[um [$core xMin]]\t[um [$core yMin]]\t[um [$core xMax]]\t[um [$core yMax]]"
set shapes 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set type [string tolower [$bterm getSigType]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$x0 <= [$die xMin]} {
        set edge west
        set position [um [expr {($y0 + $y1) / 2.0}]]
      } elseif {$x1 >= [$die xMax]} {
        set edge east
        set position [um [expr {($y0 + $y1) / 2.0}]]
      } elseif {$y0 <= [$die yMin]} {
        set edge south
        set position [um [expr {($x0 + $x1) / 2.0}]]
      } elseif {$y1 >= [$die yMax]} {
        set edge north
        set position [um [expr {($x0 + $x1) / 2.0}]]
      } else {
        set edge area
        set position [um [expr {($x0 + $x1) / 2.0}]]
      }
      puts $channel [join [list $name $direction $type $edge $layer $position [um $x0] [um $y0] [um $x1] [um $y1]] "\t"]
      incr shapes
    }
  }
}
close $channel
puts "VIEWS listed $shapes pin shapes of [llength [$block getBTerms]] ports"

# Write a wrapper for the model check
# The check times the Liberty model as one instance in a top with the block's own ports.
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set high [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit) : $bit}]
    dict set buses $base [list $direction $high]
  } else {
    dict set buses $name [list $direction -1]
  }
}
set ports {}
set declarations {}
set connections {}
foreach base [lsort [dict keys $buses]] {
  lassign [dict get $buses $base] direction high
  set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
  lappend ports "  $base"
  lappend declarations "  $direction $range$base;"
  lappend connections "    .$base\($base\)"
}
set channel [open $reports/model_wrapper.v w]
puts $channel "module cuesta_jta_model_check ("
puts $channel [join $ports ",\n"]
puts $channel ");"
puts $channel [join $declarations "\n"]
puts $channel "  cuesta_jta u_block ("
puts $channel [join $connections ",\n"]
puts $channel "  );"
puts $channel "endmodule"
close $channel
puts "VIEWS wrote $views/cuesta_jta.lef, cuesta_jta.v, cuesta_jta_pg.v"
