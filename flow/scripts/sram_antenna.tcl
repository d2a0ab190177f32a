# SRAM pin antenna diodes

# The SRAM abstract carries no antenna figures, so the router cannot see a long net that ends on one of its gates or
# starts at its drivers. A diode is placed beside every SRAM input driven by logic and beside every gate that an
# SRAM output drives. Tied inputs are left alone, because each has its own tie cell beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  utl::error FLW 940 "sg13g2_antennanp not found in the libraries"
}

proc add_diode {block master net x y} {
  set name "sram_antenna_[incr ::sram_antenna_count]"
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Collect the SRAM nets
set ::sram_antenna_count 0
set srams 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  incr srams
  set sram_bottom [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]

    # Place a diode below each input driven by logic
    if {[$iterm isInputSignal]} {
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        add_diode $block $diode_master $net $pin_x [expr {$sram_bottom - 12 * $dbu}]
      }
      continue
    }

    # Place a diode beside each gate on an output
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && [$other getInst] ne $inst} {
          set load_box [[$other getInst] getBBox]
          add_diode $block $diode_master $net [$load_box xMax] [$load_box yMin]
        }
      }
    }
  }
}
if {$srams != 8} {
  utl::error FLW 941 "found $srams SRAMs, expected 8"
}
puts "SRAM antenna diodes: $::sram_antenna_count placed at $srams SRAMs"

# Legalize and connect the new cells
detailed_placement
global_connect
check_placement -verbose
