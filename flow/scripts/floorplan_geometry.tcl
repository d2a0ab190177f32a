# Floorplan geometry

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# SRAM stack
set sram_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
lassign $::env(SRAM_HALO) halo_x halo_y
set column_gap $::env(SRAM_COLUMN_GAP)
set bank_channel $::env(SRAM_BANK_CHANNEL)
set row_gap $::env(SRAM_ROW_GAP)
set stack_width [expr {2.0 * $sram_width + $column_gap}]
set stack_height [expr {4.0 * $sram_height + 2.0 * $bank_channel + $row_gap}]

# Centre the stack on whole sites, flush with the north edge of the core
set stack_x0 [expr {$core_x0 + round(($core_x1 - $core_x0 - $stack_width) / 2.0 / $site_width) * $site_width}]
set stack_x1 [expr {$stack_x0 + $stack_width}]
set stack_y1 $core_y1
set stack_y0 [expr {$stack_y1 - $stack_height}]
set channel_x [expr {$stack_x0 + $sram_width + $column_gap / 2.0}]

# Southern band below the stack and its halo
set band_y1 [expr {$stack_y0 - $halo_y}]

# Place an instance at a point in microns
proc place_at {inst x y orient status} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus $status
}
