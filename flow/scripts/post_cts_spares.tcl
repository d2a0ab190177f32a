# After the clock tree, with clock gates and spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Put the core_clk root buffer beside the core clock mux
# The builder places the root at the centre of its loads, 234 um from the mux on release 1.2, so the mux's
# mux2_2 drove that wire and the root stage took 0.19 ns. Beside the mux, the root's buf_16 drives it instead.
set mux [$block findInst u_clock_reset.u_core_mux.u_test_mux.u_mux]
lassign [$mux getLocation] mux_x mux_y
foreach iterm [[[$mux findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
    set root [$iterm getInst]
    lassign [$root getLocation] x y
    $root setLocation [expr {$mux_x + 6 * $dbu}] $mux_y
    puts [format "Clock root: %s moved from %.1f %.1f to beside the core clock mux" [$root getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# Feed ref_clk's own tree from a buffer beside its port
# The ref_clk port drove the trunk to the core clock mux and 1,001 um of wire to its own tree's root, which took
# the trunk's input slew to 0.24 ns and put 0.18 ns more on mode B's insertion delay than on mode A's. The port then
# drives two buffers beside it: this one, and the trunk to the mux that clock_source_trunks adds.
set bterm [$block findBTerm ref_clk]
set port_net [$bterm getNet]
set loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "u_clock_reset.u_core_mux.u_gate_ref"} {
    lappend loads $iterm
  }
}
set box [$bterm getBBox]
set feed [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_feed_ref_clk]
set feed_net [odb::dbNet_create $block clock_feed_ref_clk_net]
$feed_net setSigType CLOCK
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $feed_net
}
[$feed findITerm A] connect $port_net
[$feed findITerm X] connect $feed_net
$feed setLocation [$box xCenter] [expr {min(max([$box yCenter], [$core yMin] + 10 * $dbu), [$core yMax] - 30 * $dbu)}]
$feed setPlacementStatus PLACED
puts "Clock feed: [llength $loads] loads of port ref_clk moved onto [$feed getName]"

source [file join [file dirname [info script]] post_cts_gated.tcl]
