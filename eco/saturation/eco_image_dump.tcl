# ECO region geometry for the picture

# Writes the die (DIE x0 y0 x1 y1), each SRAM (MACRO ...), each cell of the change (CELL group x y) and each
# connection from a driver to a load where either is a cell of the change (EDGE x0 y0 x1 y1), in micrometres, from
# the database in IMAGE_DB to IMAGE_TXT. A cell belongs to the change by its name.
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set ::dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  return [format %.1f [expr {$value / $::dbu}]]
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Name the group of a cell of the change, or return nothing
proc change_group {name} {
  if {[regexp {^eco_sat_bank([0-9])_} $name -> bank] || [regexp {g_bank\\\[([0-9])\\\]\.u_bank\.(s3_update|s4_update|update_lost)} $name -> bank]} {
    return bank$bank
  }
  if {[string match eco_sat_lost_* $name] || [string match eco_sat_keep_* $name] || [string match eco_sat_zeroing_* $name]
      || [string match u_bins.saturated* $name]} {
    return engine
  }
  if {[string match u_ahb.u_saturated_sync* $name] || [string match eco_sat_status_* $name]
      || [string match eco_sat_hrdata_* $name]} {
    return slave
  }
  if {[string match eco_sat_clk_buffer_* $name] || [string match eco_sat_reset_b_buffer_* $name]} {
    return clock
  }
  if {[string match eco_sat_hold_delay_* $name] || [string match eco_sat_drive_buffer_* $name]
      || [string match eco_sat_fanout_buffer_* $name]} {
    return repair
  }
  return ""
}

set out [open $::env(IMAGE_TXT) w]
set die [$block getDieArea]
puts $out "DIE [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "MACRO [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}

# Write the cells and their signal connections
set cells 0
set nets [dict create]
foreach inst [$block getInsts] {
  set group [change_group [$inst getName]]
  if {$group eq ""} {
    continue
  }
  incr cells
  puts $out "CELL $group [center $inst]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 24} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set driver_new [expr {[change_group [$driver getName]] ne ""}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ($driver_new || [change_group [[$iterm getInst] getName]] ne "")} {
      puts $out "EDGE [center $driver] [center [$iterm getInst]]"
    }
  }
}
close $out
puts "eco image: $cells cells of the change"
if {$cells == 0} {
  error "eco image: no cell of the change in $::env(IMAGE_DB)"
}
