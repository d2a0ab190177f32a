# Synthesized area against the frozen core
#
# The die and core are constants of the flow configuration (DIE_AREA, CORE_AREA). This step predicts the
# floorplan's starting utilization from the synthesized netlist and stops the flow when it leaves
# FLOORPLAN_UTILIZATION by more than FLOORPLAN_UTILIZATION_TOLERANCE, or when the SRAM stack no longer fits.
# It writes its figures to core_area.rpt in the work folder.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set scan_area [master_area [$db findMaster $::env(SCAN_FLOP)]]

# Add up cells and macros as the floorplan will hold them
# - ABC buffers are left out, because the floorplan removes them.
# - Every flip-flop is counted at the size of the scan flop that replaces it before the power grid is built.
# - Each pin that a tie cell drives gets a tie cell of its own in the floorplan (repair_tie_fanout), so a tie
#   cell counts once for each load. r15's floorplan held 4,732 tiehi and 1,512 tielo cells (45,320 um2, 1.7 points
#   of the core) where synthesis has nine of each; leaving them out had put the prediction at 51.9% for a
#   floorplan at 53.58%.
set cell_area 0.0
set macro_area 0.0
set flops 0
set buffers 0
set ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$::env(REMOVE_ABC_BUFFERS) && [string match sg13g2_buf_* $name]} {
    incr buffers
  } elseif {[regexp {^sg13g2_dfrbpq?_[0-9]+$} $name]} {
    incr flops
    set cell_area [expr {$cell_area + $scan_area}]
  } elseif {[regexp {^sg13g2_tie(hi|lo)$} $name]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load getInst] ne $inst} {
            incr loads
          }
        }
      }
    }
    incr ties $loads
    set cell_area [expr {$cell_area + $loads * $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Frozen outline
set core [$block getCoreArea]
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set target $::env(FLOORPLAN_UTILIZATION)
set tolerance $::env(FLOORPLAN_UTILIZATION_TOLERANCE)

set lines {}
lappend lines [format "Cells %.0f um2 (%d flip-flops at scan size, %d tie cells, %d ABC buffers left out), macros %.0f um2" \
  $cell_area $flops $ties $buffers $macro_area]
lappend lines [format "Die %.2f x %.2f um (%.0f um2, %.3f:1), core %.2f x %.2f um (%.0f um2)" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] \
  $core_width $core_height [expr {$core_width * $core_height}]]
lappend lines [format "Predicted starting utilization %.2f%%, target %.1f%% within %.1f points, margin %+.2f points" \
  [expr {100.0 * $utilization}] [expr {100.0 * $target}] [expr {100.0 * $tolerance}] \
  [expr {100.0 * ($tolerance - abs($utilization - $target))}]]

# Check that the SRAM stack fits with room for the southern band
set sram [$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
lassign $::env(SRAM_HALO) halo_x halo_y
set stack_width [expr {2 * [$sram getWidth] / double($dbu) + $::env(SRAM_COLUMN_GAP) + 2 * $halo_x}]
set stack_height [expr {4 * [$sram getHeight] / double($dbu) + 2 * $::env(SRAM_BANK_CHANNEL) \
  + $::env(SRAM_ROW_GAP) + $halo_y}]
lappend lines [format "SRAM stack %.1f x %.1f um, %.0f%% of the core height" $stack_width $stack_height \
  [expr {100.0 * $stack_height / $core_height}]]

foreach line $lines {
  puts $line
}
set out [open $::env(WORK_HOME)/core_area.rpt.new w]
puts $out [join $lines "\n"]
close $out

if {$stack_width > $core_width || $stack_height > 0.8 * $core_height} {
  utl::error FLW 901 [format "SRAM stack %.1f x %.1f um does not fit the core %.1f x %.1f um" \
    $stack_width $stack_height $core_width $core_height]
}
if {abs($utilization - $target) > $tolerance} {
  utl::error FLW 902 [format "predicted starting utilization %.2f%% is not within %.1f points of %.1f%%" \
    [expr {100.0 * $utilization}] [expr {100.0 * $tolerance}] [expr {100.0 * $target}]]
}
file rename -force $::env(WORK_HOME)/core_area.rpt.new $::env(WORK_HOME)/core_area.rpt
