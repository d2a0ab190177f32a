# Floorplan and scan check

source [file join [file dirname [info script]] scan_common.tcl]

# Targets
set sram_name RM_IHPSG13_2P_256x32_c2_bm_bist
set aspect 1.6
set utilization_range {0.50 0.60}
set halo {20.0 10.0}
set column_gap 40.0
set bank_channel 110.0
set row_gap 10.0
set row_orients {R0 MX R0 MX}
set chain_count 8
# Repair may size the scan flops and latches up, so any drive strength counts
set scan_flop {^sg13g2_sdfrbp_[0-9]+$}
set lockup_latch {^sg13g2_dllrq_[0-9]+$}
set pass_through_reach 60.0
set settings_targets {
  SYNTH_HDL_FRONTEND slang
  CORNERS {slow fast}
  MIN_ROUTING_LAYER Metal2
  MAX_ROUTING_LAYER Metal5
  FLOORPLAN_UTILIZATION 0.52
  FLOORPLAN_ASPECT 1.6
  SRAM_HALO {20 10}
  SRAM_COLUMN_GAP 40
  SRAM_BANK_CHANNEL 110
  SRAM_ROW_GAP 10
  GPL_TIMING_DRIVEN 1
  SCAN_CHAINS 8
  SCAN_FLOP sg13g2_sdfrbp_1
  SCAN_LOCKUP sg13g2_dllrq_1
  SKIP_CTS_REPAIR_TIMING 1
}

set passed 0
set failed 0
proc result {ok item detail} {
  global passed failed
  if {$ok} {
    puts "PASS $item: $detail"
    incr passed
  } else {
    puts "FAIL $item: $detail"
    incr failed
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Flow settings
puts "Settings: $::env(CHECK_SETTINGS)"
set settings {}
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set env\(([A-Za-z0-9_]+)\) "(.*)"$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
proc setting {name} {
  global settings
  if {[dict exists $settings $name]} {
    return [dict get $settings $name]
  }
  return "(unset)"
}
dict for {name target} $settings_targets {
  result [expr {[setting $name] eq $target}] "setting $name" "[setting $name], target $target"
}
set slow [setting SLOW_LIB_FILES]
set fast [setting FAST_LIB_FILES]
result [expr {[string match *sg13g2_stdcell_slow_1p08V_125C.lib* $slow] &&
              [string match *${sram_name}_slow_1p08V_125C.lib* $slow]}] "setting SLOW_LIB_FILES" \
  "cells and SRAM at slow_1p08V_125C"
result [expr {[string match *sg13g2_stdcell_fast_1p32V_m40C.lib* $fast] &&
              [string match *${sram_name}_fast_1p32V_m55C.lib* $fast]}] "setting FAST_LIB_FILES" \
  "cells at fast_1p32V_m40C with the SRAM's fast_1p32V_m55C"
# Read the tree's leaf size and buffer spacing from CTS_ARGS, which replaces the separate settings
set cts_args [setting CTS_ARGS]
set cluster "(unset)"
set distance "(unset)"
regexp -- {-sink_clustering_size\s+(\S+)} $cts_args -> cluster
regexp -- {-distance_between_buffers\s+(\S+)} $cts_args -> distance
result [expr {[string is integer -strict $cluster] && $cluster <= 8 && $distance ne "(unset)"}] \
  "setting CTS_ARGS" "leaf clusters of $cluster with a buffer distance of $distance, fanout limit 8"
result [expr {[string first decap [setting FILL_CELLS]] < 0}] "setting FILL_CELLS" [setting FILL_CELLS]
result [expr {[setting POST_CTS_TCL] ne "(unset)"}] "setting POST_CTS_TCL" [file tail [setting POST_CTS_TCL]]

# Database
puts "Database: $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# Outline
set ratio [expr {$die_width / $die_height}]
result [expr {abs($ratio - $aspect) <= 0.005 && $die_width > $die_height}] "outline" \
  [format "%.2f x %.2f um, %.3f:1, long side west-east" $die_width $die_height $ratio]

# Die area against the frozen outline's goal
set die_area [expr {$die_width * $die_height}]
result [expr {$die_area >= 2780000 && $die_area <= 2820000}] "die area" \
  [format "%.0f um2, goal 2,780,000 to 2,820,000 um2" $die_area]

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
result [expr {$utilization >= $low && $utilization <= $high}] "utilization" \
  [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), target %.0f%% to %.0f%%" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $low}] [expr {100 * $high}]]

# SRAM banks in name order
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_name} {
    dict set banks [$inst getName] $inst
  }
}
set names [lsort -dictionary [dict keys $banks]]
set named [llength [lsearch -all -glob $names u_bins.*]]
result [expr {[llength $names] == 8 && $named == 8}] "SRAM count" "[llength $names] found, $named under u_bins"
if {[llength $names] != 8} {
  puts "$passed passed, $failed failed"
  exit 1
}

# Orientation and pin edge
# Bank i sits in column i / 4 and row i % 4 from the north edge. The signal pins must face the
# bank channel: down in the R0 rows, up in the MX rows.
set index 0
set boxes {}
foreach name $names {
  set inst [dict get $banks $name]
  set row [expr {$index % 4}]
  set box [box_um [$inst getBBox]]
  lappend boxes $box
  lassign [box_um [[$inst findITerm "A_ADDR\[0\]"] getBBox]] px0 py0 px1 py1
  set facing [expr {abs($py0 - [lindex $box 1]) < 0.01 ? "down" : (abs($py1 - [lindex $box 3]) < 0.01 ? "up" : "sideways")}]
  set want_orient [lindex $row_orients $row]
  set want_facing [expr {$want_orient eq "R0" ? "down" : "up"}]
  result [expr {[$inst getOrient] eq $want_orient && $facing eq $want_facing && [$inst isFixed]}] \
    "bank $index orientation" "$name [$inst getOrient], pins $facing, [$inst getPlacementStatus]"
  incr index
}

# Stack geometry
set problems {}
lassign [lindex $boxes 0] west_x0
lassign [lindex $boxes 4] east_x0
for {set column 0} {$column < 2} {incr column} {
  set column_x0 [lindex [lindex $boxes [expr {$column * 4}]] 0]
  for {set row 0} {$row < 4} {incr row} {
    set box [lindex $boxes [expr {$column * 4 + $row}]]
    if {abs([lindex $box 0] - $column_x0) > 0.001} {
      lappend problems "column $column is not aligned"
    }
    if {$row == 0 && abs([lindex $box 3] - $core_y1) > 0.001} {
      lappend problems [format "column %d starts %.2f um below the north edge" $column [expr {$core_y1 - [lindex $box 3]}]]
    }
    if {$row > 0} {
      set above [lindex $boxes [expr {$column * 4 + $row - 1}]]
      set gap [expr {[lindex $above 1] - [lindex $box 3]}]
      set want [expr {$row == 2 ? $row_gap : $bank_channel}]
      if {abs($gap - $want) > 0.001} {
        lappend problems [format "column %d row %d gap %.2f um, target %.0f" $column $row $gap $want]
      }
    }
  }
}
set west_x1 [lindex [lindex $boxes 0] 2]
set channel [expr {$east_x0 - $west_x1}]
if {abs($channel - $column_gap) > 0.001} {
  lappend problems [format "column channel %.2f um" $channel]
}
set stack_x0 $west_x0
set stack_x1 [lindex [lindex $boxes 4] 2]
set offset [expr {($stack_x0 + $stack_x1) / 2.0 - ($core_x0 + $core_x1) / 2.0}]
if {abs($offset) > 0.5} {
  lappend problems [format "stack %.2f um off centre" $offset]
}
result [expr {[llength $problems] == 0}] "SRAM stack" \
  [expr {[llength $problems] ? [join $problems ", "] : [format "two columns %.0f um apart, channels %.0f/%.0f/%.0f um, flush north, centred" $channel $bank_channel $row_gap $bank_channel]}]
set stack_y0 [lindex [lindex $boxes 3] 1]

# Keep-outs
# No row and no cell may enter an SRAM's halo, which also keeps the channel between the columns
# and the gap between back-to-back rows clear beside the SRAMs.
lassign $halo halo_x halo_y
set keepouts {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $halo_x + 0.001}] [expr {$y0 - $halo_y + 0.001}] \
    [expr {$x1 + $halo_x - 0.001}] [expr {$y1 + $halo_y - 0.001}]]
}
set intruders {}
foreach row [$block getRows] {
  set box [box_um [$row getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      lappend intruders "row [$row getName]"
      break
    }
  }
}
# Cells are judged only once detailed placement has put them on the rows
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result [expr {[llength $intruders] == 0}] "keep-outs" \
  [expr {[llength $intruders] ? "[llength $intruders] inside: [join [lrange $intruders 0 9] {, }]" : "halo $halo_x um across and $halo_y um up and down, no rows[expr {$legal ? { and no cells} : {}}] inside"}]
set band_y1 [expr {$stack_y0 - $halo_y}]
puts [format "INFO southern band: %.1f um of %.1f um core height" [expr {$band_y1 - $core_y0}] [expr {$core_y1 - $core_y0}]]

# Pin sides
set die_centre [expr {($die_x0 + $die_x1) / 2.0}]
set rules {
  {rst_n ahb_hresetn test_mode scan_en scan_clk scan_in* scan_out*} south west_end
  {fe_clk sym_*} south centre
  {pt_in*} west band
  {pt_out*} east band
  {hclk ahb_*} north west_strip
  {ref_clk} north column_gap
}
set misplaced {}
set counts {}
set pt_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          lappend misplaced "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    dict incr counts supply
    continue
  }
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  lassign [box_um $box] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set edge inside
  if {abs($y0 - $die_y0) < 0.001} {
    set edge south
  } elseif {abs($y1 - $die_y1) < 0.001} {
    set edge north
  } elseif {abs($x0 - $die_x0) < 0.001} {
    set edge west
  } elseif {abs($x1 - $die_x1) < 0.001} {
    set edge east
  }
  set rule ""
  foreach {patterns want_edge region} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule [list $want_edge $region]
        break
      }
    }
    if {$rule ne ""} {
      break
    }
  }
  if {$rule eq ""} {
    lappend misplaced "$name has no side"
    continue
  }
  lassign $rule want_edge region
  switch $region {
    west_end { set inside [expr {$x < $stack_x0}] }
    centre { set inside [expr {abs($x - $die_centre) < $die_width / 8.0}] }
    band { set inside [expr {$y > $core_y0 && $y < $band_y1}] }
    west_strip { set inside [expr {$x < $stack_x0 - $halo_x}] }
    column_gap { set inside [expr {$x > $west_x1 && $x < $east_x0}] }
  }
  set want_layer [expr {$want_edge in {north south} ? "Metal2" : "Metal3"}]
  if {$edge ne $want_edge || !$inside || $layer ne $want_layer} {
    lappend misplaced [format "%s on %s at (%.2f, %.2f) on %s" $name $edge $x $y $layer]
  }
  dict incr counts "$want_edge $region"
  if {[regexp {^pt_(in|out)\[([0-9]+)\]$} $name -> side bit]} {
    dict set pt_y $side $bit $y
  }
}
foreach bit [dict keys [dict get $pt_y in]] {
  if {![dict exists $pt_y out $bit] || abs([dict get $pt_y in $bit] - [dict get $pt_y out $bit]) > 0.001} {
    lappend misplaced "pt_out\[$bit\] is not level with pt_in\[$bit\]"
  }
}
result [expr {[llength $misplaced] == 0}] "pin sides" \
  [expr {[llength $misplaced] ? "[llength $misplaced] wrong: [join [lrange $misplaced 0 9] {, }]" : [join [lmap {key count} $counts {string cat "$key $count"}] ", "]}]

# Pass-through stages beside their pins
set far {}
set stages 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^pt_(in|out)\[} $name -> side]} {
    continue
  }
  if {$side eq "in"} {
    set flops {}
    foreach sink [net_sinks [$bterm getNet]] {
      lappend flops [$sink getInst]
    }
  } else {
    set driver [data_driver [$bterm getNet]]
    set flops [expr {$driver eq "" ? {} : [list [$driver getInst]]}]
  }
  foreach flop $flops {
    incr stages
    lassign [box_um [$flop getBBox]] x0 y0 x1 y1
    set distance [expr {$side eq "in" ? ($x0 + $x1) / 2.0 - $die_x0 : $die_x1 - ($x0 + $x1) / 2.0}]
    if {![is_flip_flop $flop] || $distance > $pass_through_reach} {
      lappend far [format "%s %.1f um from its edge" [$flop getName] $distance]
    }
  }
}
result [expr {$stages == 514 && [llength $far] == 0}] "pass-through stages" \
  [expr {[llength $far] ? "[llength $far] too far: [join [lrange $far 0 5] {, }]" : "$stages flip-flops within $pass_through_reach um of their edges"}]

# Supply layers
# The grid may draw on Metal1, Metal5 and TopMetal1, with vias between them, and never on TopMetal2.
set strays {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend strays "no $net_name net"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set names [list [[$box getTechLayer] getName]]
        if {[lindex $names 0] ni {Metal1 Metal5 TopMetal1}} {
          lappend strays "$net_name strap on [lindex $names 0]"
        }
      }
      foreach layer $names {
        dict incr layers $layer
      }
    }
  }
  if {[dict exists $layers TopMetal2]} {
    lappend strays "$net_name on TopMetal2"
  }
  puts "INFO $net_name grid layers: [lsort [dict keys $layers]]"
}
result [expr {[llength $strays] == 0}] "grid layers" \
  [expr {[llength $strays] ? [join [lsort -unique $strays] ", "] : "Metal1 followpins, Metal5 over the SRAMs, TopMetal1 straps and pins, nothing on TopMetal2"}]

# Scan chains
# Each chain runs from scan_in[i] through SCD pins and lockup latches to input B of
# u_scan_out_gate_i, and is traced through buffers.
# A register behind a clock gate hangs in the tree of the gate's own clock, so clocks are compared at the root that
# the trace reaches through the gates. Without that, every hop between a gated and an ungated register of core_clk
# would ask for a lockup latch.
proc clock_root {iterm} {
  global block
  set source [clock_source $iterm]
  while {[regexp {^(.+)/GCLK$} [lindex $source 0] -> name]} {
    set gate [$block findInst $name]
    if {$gate eq "NULL" || ![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
      break
    }
    set source [clock_source [$gate findITerm CLK]]
  }
  return $source
}

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {u_scan_out_gate_([0-9]+)$} [$inst getName] -> index]} {
    dict set gates $index $inst
  }
}
set chain_of {}
set lengths {}
set chain_problems {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || ![dict exists $gates $chain]} {
    lappend chain_problems "chain $chain has no scan_in port or scan_out gate"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set previous ""
  set latch ""
  set ended 0
  while {!$ended} {
    set steps {}
    foreach sink [net_sinks $net] {
      set inst [$sink getInst]
      set master [[$inst getMaster] getName]
      set pin [[$sink getMTerm] getName]
      if {([regexp $scan_flop $master] && $pin eq "SCD") || ([regexp $lockup_latch $master] && $pin eq "D") ||
          ($inst eq [dict get $gates $chain] && $pin eq "B")} {
        lappend steps $inst
      }
    }
    if {[llength $steps] != 1} {
      lappend chain_problems "chain $chain splits or stops after $length flops ([llength $steps] scan loads)"
      break
    }
    set inst [lindex $steps 0]
    set master [[$inst getMaster] getName]
    if {$inst eq [dict get $gates $chain]} {
      set ended 1
      if {$previous ne "" && [second_stage $previous] ne ""} {
        lappend chain_problems "chain $chain ends on synchronizer first stage [$previous getName]"
      }
      break
    }
    if {[regexp $lockup_latch $master]} {
      set reset [data_driver [[$inst findITerm RESET_B] getNet]]
      if {$reset eq "" || ![string match sg13g2_tiehi* [[[$reset getInst] getMaster] getName]]} {
        lappend chain_problems "lockup latch [$inst getName] has RESET_B not tied high"
      }
      if {$previous eq "" || [lindex [clock_root [$inst findITerm GATE_N]] 0] ne
          [lindex [clock_root [$previous findITerm CLK]] 0]} {
        lappend chain_problems "lockup latch [$inst getName] is not clocked by its launching flop"
      }
      set latch $inst
      incr lockups
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[dict exists $chain_of $inst]} {
      lappend chain_problems "chain $chain loops back at [$inst getName]"
      break
    }
    dict set chain_of $inst $chain
    incr length
    if {$previous ne ""} {
      set root [lindex [clock_root [$inst findITerm CLK]] 0]
      set previous_root [lindex [clock_root [$previous findITerm CLK]] 0]
      if {$root ne $previous_root && $latch eq ""} {
        lappend chain_problems "chain $chain changes clock at [$inst getName] without a lockup latch"
      }
      set second [second_stage $previous]
      if {$second ne "" && $second ne $inst} {
        lappend chain_problems "synchronizer first stage [$previous getName] is not followed by its second stage"
      }
    }
    set previous $inst
    set latch ""
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $length
}
set lengths_sorted [lsort -integer $lengths]
set spread [expr {[llength $lengths] ? [lindex $lengths_sorted end] - [lindex $lengths_sorted 0] : 0}]
result [expr {[llength $lengths] == $chain_count && [llength $chain_problems] == 0 && $spread <= 1}] "scan chains" \
  [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 9] ", "] : "[llength $lengths] chains of $lengths flops, $lockups lockup latches"}]

# Every flip-flop scanned or on a falling edge
# A flip-flop whose name matches SCAN_SPARE_PATTERN may stay off the chains and scan_en only while its clock and every
# other input sit on a net that a tie cell drives and no port reaches. A spare taken into use, or one with a floating
# pin, is judged as any other flip-flop.
set spare_pattern [expr {[info exists ::env(SCAN_SPARE_PATTERN)] ? $::env(SCAN_SPARE_PATTERN) : ""}]
proc tied_spare {inst} {
  global spare_pattern
  if {$spare_pattern eq "" || ![regexp -- $spare_pattern [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set tie 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [regexp {^sg13g2_tie(hi|lo)$} [[[$driver getInst] getMaster] getName]]} {
        set tie 1
      }
    }
    if {!$tie} {
      return 0
    }
  }
  return 1
}

set unscanned {}
set falling {}
set loose {}
set scan_flops 0
set spares 0
foreach inst [$block getInsts] {
  if {![is_flip_flop $inst]} {
    continue
  }
  if {[tied_spare $inst]} {
    incr spares
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp $scan_flop $master]} {
    if {[lindex [clock_source [$inst findITerm CLK]] 1]} {
      lappend falling [$inst getName]
    } else {
      lappend unscanned [$inst getName]
    }
    if {[dict exists $chain_of $inst]} {
      lappend unscanned [$inst getName]
    }
    continue
  }
  incr scan_flops
  if {![dict exists $chain_of $inst]} {
    lappend unscanned "[$inst getName] in no chain"
  }
  if {[driving_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
    lappend loose [$inst getName]
  }
}
set spare_note [expr {$spare_pattern eq "" ? "" : ", $spares spare flops with tied inputs left out"}]
result [expr {[llength $unscanned] == 0}] "scan coverage" \
  [expr {[llength $unscanned] ? "[llength $unscanned] flip-flops outside the chains: [join [lrange $unscanned 0 9] {, }]" : "$scan_flops scan flops in chains, [llength $falling] falling-edge flops left out: [join $falling {, }]"}]$spare_note
result [expr {[llength $loose] == 0}] "scan enable" \
  [expr {[llength $loose] ? "[llength $loose] SCE pins off scan_en: [join [lrange $loose 0 9] {, }]" : "every SCE on scan_en"}]$spare_note

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
