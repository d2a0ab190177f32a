# Before global routing

# Route clock nets on Metal4 and Metal5
# On Metal2 and Metal3, r13's global route put 0.7 ns on one level-3 core_clk buffer and took the slow-corner
# insertion to 3.8 ns. Metal4 was 10% used.
set_routing_layers -clock Metal4-Metal5

# Free the core clock mux's flops and latches
# The pre-tree script fixed the whole core clock mux group in place. Repair here may upsize its synchronizer
# flops (r14 stopped on an overlap of two of them, DPL-0033), so only the clock gates and the test mux stay fixed.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isSequential]} {
    $inst setPlacementStatus PLACED
  }
}

# Place the SRAM pin antenna diodes
source [file join [file dirname [info script]] sram_antenna.tcl]
