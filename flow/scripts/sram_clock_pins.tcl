# SRAM clock pins

# Drive each SRAM's clock pins from a buffer of their own beside the pins
# On core_clk the builder put the sixteen SRAM clock pins on a macro branch of their own and balanced it coarsely
# against the registers: r16's latest sinks were SRAM clock pins. Behind a buffer each SRAM is one more ordinary
# sink, clustered and balanced with the registers of its channel, and its pins follow about a buffer's delay
# later. The buffer sits beside the pins, just outside the halo.
proc sram_clock_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set halo_y [lindex $::env(SRAM_HALO) 1]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pins [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]
    set clock_net [[lindex $pins 0] getNet]
    if {$clock_net eq "NULL" || [[lindex $pins 1] getNet] ne $clock_net} {
      utl::error FLW 950 "[$inst getName] has its clock pins on different nets or none"
    }
    lassign [[lindex $pins 0] getAvgXY] found ax ay
    lassign [[lindex $pins 1] getAvgXY] found bx by
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set y [expr {[$box yMin] - ($halo_y + 4) * $dbu - [$master getHeight]}]
    } else {
      set y [expr {[$box yMax] + ($halo_y + 4) * $dbu}]
    }
    set name "sram_clock_buffer_$count"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $clock_net
    $buffer setLocation [expr {($ax + $bx) / 2 - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  detailed_placement
  puts "SRAM clock pins: $count SRAMs behind buffers of [$master getName]"
}
