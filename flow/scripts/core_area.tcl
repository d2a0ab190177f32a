# Core size from the synthesized area

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [$db findMaster $::env(SCAN_FLOP)]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]

# Add up cells and macros
# ABC buffers are left out because the floorplan removes them, and every flip-flop is counted at
# the size of the scan flop that replaces it before the power grid is built.
set cell_area 0.0
set macro_area 0.0
set flops 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$::env(REMOVE_ABC_BUFFERS) && [string match sg13g2_buf_* $name]} {
    incr buffers
  } elseif {[regexp {^sg13g2_dfrbpq?_[0-9]+$} $name]} {
    incr flops
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Cells %.0f um2 (%d flip-flops at scan size, %d buffers left out), macros %.0f um2" \
  $cell_area $flops $buffers $macro_area]

# Solve the die for the aspect ratio
# (aspect * H - 2 margin) * (H - 2 margin) = core area
foreach lib [$db getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]
set b [expr {2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Snap the core to whole rows and sites
# The core's lower left corner must lie on the site grid of the die.
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set core_height [expr {round(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set die_width [expr {round($aspect * $die_height * 100.0) / 100.0}]
set core_width [expr {floor(($die_width - 2.0 * $margin_x) / $site_width) * $site_width}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {100.0 * $utilization}]]

# Check that the SRAM stack fits with room for the southern band
set sram [$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
lassign $::env(SRAM_HALO) halo_x halo_y
set stack_width [expr {2 * [$sram getWidth] / double($dbu) + $::env(SRAM_COLUMN_GAP) + 2 * $halo_x}]
set stack_height [expr {4 * [$sram getHeight] / double($dbu) + 2 * $::env(SRAM_BANK_CHANNEL) \
  + $::env(SRAM_ROW_GAP) + $halo_y}]
if {$stack_width > $core_width || $stack_height > 0.8 * $core_height} {
  utl::error FLW 901 [format "SRAM stack %.1f x %.1f um does not fit the core %.1f x %.1f um" \
    $stack_width $stack_height $core_width $core_height]
}

set out [open $::env(WORK_HOME)/floorplan_area.mk w]
puts $out [format "# Cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
  $cell_area $macro_area [expr {100.0 * $utilization}]]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
close $out
