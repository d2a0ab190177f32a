# Before global routing

# Limit repair at global routing to the worst tenth of the failing endpoints
# On all 413 of them, r09's repair took 540 rounds (eight minutes) to move the worst slack from -0.886 to
# -0.853 ns. Placement and the post-tree repair keep the flow's default of every endpoint.
set ::env(TNS_END_PERCENT) 10

# Route clock nets on Metal4 and Metal5
# On Metal2 and Metal3, r13's global route put 0.7 ns on one level-3 core_clk buffer and took the slow-corner
# insertion to 3.8 ns. Metal4 was 10% used.
set_routing_layers -clock Metal4-Metal5

# Place the SRAM pin antenna diodes
source [file join [file dirname [info script]] sram_antenna.tcl]
