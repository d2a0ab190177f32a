# Bad inputs for the constraint and legality checks

set out $::env(OUT)
file mkdir $out
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slide the second bank onto the first
# The move is taken from the gap between them, so that they overlap by 10 um whatever the bank channel's height.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set first [$block findInst [lindex $banks 0]]
set second [$block findInst [lindex $banks 1]]
lassign [$second getLocation] x y
set shift [expr {[[$first getBBox] yMin] + 10 * $dbu - [[$second getBBox] yMax]}]
$second setPlacementStatus PLACED
$second setLocation $x [expr {$y + $shift}]
$second setPlacementStatus FIRM
puts [format "Moved %s %.1f um north, onto %s" [$second getName] [expr {$shift / double($dbu)}] [$first getName]]

# Take VDD off one cell
foreach inst [$block getInsts] {
  if {[string match sg13g2_nand2_* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "Disconnected VDD of [$inst getName]"
    break
  }
}

# Add a register that no clock reaches
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] bad_clock_tie]
set net [odb::dbNet_create $block bad_clock]
[$tie findITerm L_LO] connect $net
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] bad_register]
[$flop findITerm CLK] connect $net
[$flop findITerm D] connect [[$block findBTerm rst_n] getNet]
[$flop findITerm RESET_B] connect [[$block findBTerm rst_n] getNet]
lassign [$first getLocation] x y
foreach cell [list $tie $flop] {
  $cell setLocation $x [expr {$y - 50 * $dbu}]
  $cell setPlacementStatus PLACED
}
puts "Added bad_register, clocked by a tie cell"
write_db $out/bad.odb

# Constrain a port that does not exist
set file [open $::env(FLOW_SDC_FILE)]
set text [read $file]
close $file
set file [open $out/bad.sdc w]
puts $file $text
puts $file "set_input_delay -clock ref_clk 1.0 \[get_ports pt_spare\]"
close $file
puts "Wrote the flow SDC with a delay on the missing port pt_spare"
