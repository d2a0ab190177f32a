# Metal-only hold ECO

if {$::env(METAL_ECO_STEP) eq "slacks"} {
  set stage $::env(METAL_ECO_STAGE)

  # Read one corner only
  # With two corners in one session the generated clocks' latencies mix them, so each corner runs alone.
  set corner $::env(METAL_ECO_CORNER)
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib}
  }
  lassign [dict get $corner_libs $corner] cell_lib sram_lib
  read_liberty $kit/sg13g2_stdcell/lib/$cell_lib
  read_liberty $kit/sg13g2_sram/lib/$sram_lib
  read_db $::env(METAL_ECO_DB)
  read_sdc $::env(METAL_ECO_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(METAL_ECO_SPEF)

  # Time the design before reading pin properties
  # A property query straight after read_spef has crashed OpenSTA here (signal 11 in pinVertices).
  report_checks -path_delay max -group_path_count 1 -format end > /dev/null

  # Report the worst setup and hold paths
  foreach {side check} {max setup min hold} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    puts [format "Metal ECO %s %s worst %s %.4f ns at %s" $stage $corner $check [get_property $worst slack] \
      [get_full_name [get_property $worst endpoint]]]
  }

  # Write the slacks of every flop data pin, least hold slack first
  # Spare flops are left out, since their tied pins are not timed.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/D"]
    if {$pin eq ""} {
      continue
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || ![string is double -strict $setup] || abs($hold) > 1e29} {
      continue
    }
    set box [$inst getBBox]
    lappend rows [list [$inst getName] $hold $setup [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set file [open $::env(METAL_ECO_SLACKS) w]
  foreach row [lsort -real -index 1 $rows] {
    puts $file [format "%s %.4f %.4f %.2f %.2f" {*}$row]
  }
  close $file
  puts "Metal ECO $stage $corner: [llength $rows] flop data pins written to $::env(METAL_ECO_SLACKS)"

  # Report the changed endpoint
  if {[info exists ::env(METAL_ECO_ENDPOINT)] && [file exists $::env(METAL_ECO_ENDPOINT)]} {
    set file [open $::env(METAL_ECO_ENDPOINT)]
    set flop_name [lindex [split [string trim [read $file]] \n] 0 0]
    close $file
    set pin [get_pins "$flop_name/D"]
    puts [format "Metal ECO %s %s endpoint %s/D hold %.4f setup %.4f ns" $stage $corner $flop_name \
      [get_property $pin slack_min] [get_property $pin slack_max]]
    report_checks -path_delay min_max -to $pin -fields {capacitance slew net}
  }
  exit
}

# Read the routed database
read_db $::env(METAL_ECO_DB)
source [file join [file dirname [info script]] eco_common.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

proc read_slacks {path} {
  set slacks [dict create]
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line " "] name hold setup x y
    dict set slacks $name [list $hold $setup $x $y]
  }
  close $file
  return $slacks
}
set fast_slacks [read_slacks $::env(METAL_ECO_FAST_SLACKS)]
set slow_slacks [read_slacks $::env(METAL_ECO_SLOW_SLACKS)]

# List the free spare delay cells
# A spare is free while its input is on its cluster's tie net and its output is open.
set spares {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_dlygate4sd3_1" || ![string match spare_* [$inst getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  if {$input_net ne "NULL" && [regexp {_tie_[0-9]+_net$} [$input_net getName]]
      && [[$inst findITerm X] getNet] eq "NULL"} {
    set box [$inst getBBox]
    lappend spares [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
puts "Metal ECO: [llength $spares] free spare delay cells"

# Pick the endpoint
# Data pins are taken by fast-corner hold slack, least first. The first with the setup room at the slow corner and
# a free spare within reach (Manhattan distance between cell centres) is changed.
set setup_room $::env(METAL_ECO_SETUP_ROOM)
set reach $::env(METAL_ECO_REACH)
set flop_name ""
dict for {name values} $fast_slacks {
  lassign $values hold - x y
  if {![dict exists $slow_slacks $name] || [lindex [dict get $slow_slacks $name] 1] < $setup_room} {
    continue
  }
  set nearest ""
  set distance Inf
  foreach entry $spares {
    lassign $entry spare spare_x spare_y
    set length [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$length < $distance} {
      set nearest $spare
      set distance $length
    }
  }
  if {$distance <= $reach} {
    set flop_name $name
    set spare $nearest
    break
  }
}
if {$flop_name eq ""} {
  error "Metal ECO: no flop data pin with $setup_room ns of setup slack has a free spare delay cell within $reach um"
}
set setup [lindex [dict get $slow_slacks $flop_name] 1]
puts [format "Metal ECO: endpoint %s/D, hold %.4f ns fast, setup %.4f ns slow, spare %s %.1f um away" $flop_name \
  $hold $setup [$spare getName] $distance]
set file [open $::env(METAL_ECO_ENDPOINT) w]
puts $file [list $flop_name [$spare getName] $hold $setup $distance]
close $file

# Free the spare and its tie net
# The database refuses to reconnect a pin of a do-not-touch cell or net. The tie cell stays.
set data_pin [[$block findInst $flop_name] findITerm D]
set driver_net [$data_pin getNet]
set spare_input [$spare findITerm A]
set tie_net [$spare_input getNet]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
set before [cell_state $block]
global_route -start_incremental

# Splice the delay cell in front of the data pin
set delayed_net [odb::dbNet_create $block metal_eco_hold_net]
$spare_input disconnect
$spare_input connect $driver_net
$data_pin disconnect
$data_pin connect $delayed_net
[$spare findITerm X] connect $delayed_net
puts "Metal ECO: [$spare getName] A on [$driver_net getName], X and $flop_name/D on [$delayed_net getName]"

# Route the touched nets globally
# The pins were moved while the global router ran incrementally, so it routes their nets again without the pin
# reconnection of the other ECO rounds, which would meet the do-not-touch spares on the tie net.
set touched [eco_touched_nets $block $before]
global_route -end_incremental -allow_congestion
puts "Metal ECO: touched nets [lmap net $touched {$net getName}]"

# Route again the nets that an earlier attempt could not route
# Their wires are destroyed and their guides from the flow's global routing kept.
set extra {}
if {[file exists $::env(METAL_ECO_REROUTE)]} {
  set file [open $::env(METAL_ECO_REROUTE)]
  foreach line [split [string trim [read $file]] \n] {
    regexp {^(pin|net) (.*)$} $line -> kind name
    if {$kind eq "pin"} {
      set iterm [$block findITerm $name]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    } else {
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      error "Metal ECO: no net for $line"
    }
    lappend extra $net
  }
  close $file
}
puts "Metal ECO: [eco_destroy_wires $extra] more wires destroyed, of [llength $extra] nets the router stopped on"
set missing [eco_unguided_nets $block]
if {[llength $missing]} {
  error "Metal ECO: [llength $missing] nets have neither wires nor guides: [lmap net $missing {$net getName}]"
}

# Route them in detail
set drc_report $::env(REPORTS_DIR)/metal_eco_drc.rpt
set start [clock seconds]
detailed_route -output_drc $drc_report -verbose 1
puts "Metal ECO: detailed routing took [expr {[clock seconds] - $start}] s"

# Count the router's violations
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "Metal ECO: $violations routing violations"
set antennas 0
foreach net [concat $touched $extra] {
  incr antennas [check_antennas -net [$net getName]]
}
puts "Metal ECO: $antennas routed nets over the antenna rule"
if {![design_is_routed]} {
  error "Metal ECO: unrouted nets"
}

# Compare the cell count
set cells_after [llength [$block getInsts]]
puts "Metal ECO: $cells_before cells before, $cells_after after"
if {$violations > 0 || $antennas > 0 || $cells_after != $cells_before} {
  write_db $::env(RESULTS_DIR)/metal_eco_failed.odb
  error "Metal ECO: $violations routing violations, $antennas antenna nets, $cells_before cells before and $cells_after after"
}

# Protect the remaining spares again
# The tie net still feeds the cluster's unused spares.
$tie_net setDoNotTouch 1

# Write the database, the DEF for the GDS and the extraction
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
