# Bad inputs for the floorplan check

set out $::env(OUT)
file mkdir $out
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the first bank 10 um south, into its bank channel
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend banks [$inst getName]
  }
}
set bank [$block findInst [lindex [lsort -dictionary $banks] 0]]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y - 10 * $dbu}]
$bank setPlacementStatus FIRM
puts "Moved [$bank getName] 10 um south"
write_db $out/moved_macro.odb
$bank setPlacementStatus PLACED
$bank setLocation $x $y
$bank setPlacementStatus FIRM

# Break chain 3 by tying one scan input of it low
set gate ""
foreach inst [$block getInsts] {
  if {[string match *u_scan_out_gate_3 [$inst getName]]} {
    set gate $inst
  }
}
set tail [[[$gate findITerm B] getNet] getITerms]
foreach iterm $tail {
  if {[$iterm isOutputSignal]} {
    set last [$iterm getInst]
  }
}
[$last findITerm SCD] disconnect
puts "Cut the scan input of [$last getName], the end of chain 3"
write_db $out/broken_chain.odb

# Put signals on TopMetal2 in a copy of the settings
set file [open $::env(CHECK_SETTINGS)]
set text [read $file]
close $file
regsub -all {set env\(MAX_ROUTING_LAYER\) "[^"]*"} $text {set env(MAX_ROUTING_LAYER) "TopMetal2"} text
set file [open $out/wrong_layer.tcl w]
puts -nonewline $file $text
close $file
puts "Wrote settings with MAX_ROUTING_LAYER TopMetal2"
