# Route the change with every other wire held

read_db $::env(UNC_CHANGED_DB)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Read the nets of the change
set file [open $::env(UNC_TOUCHED)]
set change [dict create]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "Uncorrectable route: net $name was removed by the change"
    continue
  }
  dict set change $name $net
}
close $file

# Take the change's old wires off
foreach net [dict values $change] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setWireOrdered 0
}

# Hold every other wire as a special wire
# The router moves neighbours and clock trunks of the nets that it routes, whatever their wire type or marks, and
# leaves special nets alone. Each held wire is detached from its net and replaced by its shapes as special wires,
# so the router routes around them. Afterwards the special wires are dropped and the detached wires attached again,
# so every held net keeps its wiring exactly. The held nets' guides from the flow's global routing are dropped, since
# the router stops on a guide of a net that it does not route (DRT-0218).
set held {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $change [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point x] [$point y] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  lappend held [list $net $wire]
}
puts "Uncorrectable route: [llength $held] nets held as $shapes special shapes, [dict size $change] to route"

# Route the change
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
global_route -verbose
set drc_report $::env(UNC_REPORTS)/detailed_route_drc.rpt
set start [clock seconds]
detailed_route -output_drc $drc_report -verbose 1
puts "Uncorrectable route: detailed routing took [expr {[clock seconds] - $start}] s"
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "Uncorrectable route: $violations routing violations"

# Check the new wires for antennas
set antennas 0
foreach net [dict values $change] {
  incr antennas [check_antennas -net [$net getName]]
}
puts "Uncorrectable route: $antennas changed nets over the antenna rule"

# Give the held nets their wires back
foreach entry $held {
  lassign $entry net wire
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}
set unrouted {}
foreach net [dict values $change] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
set cells_after [llength [$block getInsts]]
puts "Uncorrectable route: $cells_before cells before, $cells_after after, [llength $unrouted] changed nets unrouted"
if {$violations > 0 || $antennas > 0 || [llength $unrouted] > 0 || $cells_after != $cells_before} {
  write_db $::env(UNC_RESULTS)/uncorrectable_route_failed.odb
  error "Uncorrectable route: $violations violations, $antennas antenna nets, unrouted: $unrouted"
}

# Write the database, the DEF for the GDS, the netlist and the extraction
write_db $::env(UNC_RESULTS)/6_final.odb
write_def $::env(UNC_RESULTS)/6_final.def
source $::env(SCRIPTS_DIR)/util.tcl
write_verilog -remove_cells [find_physical_only_masters] $::env(UNC_RESULTS)/6_final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(UNC_RESULTS)/6_final.spef
