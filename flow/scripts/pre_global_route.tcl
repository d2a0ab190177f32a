# Before global routing

# Limit repair at global routing to the worst tenth of the failing endpoints
# On all 413 of them, r09's repair took 540 rounds (eight minutes) to move the worst slack from -0.886 to
# -0.853 ns. Placement and the post-tree repair keep the flow's default of every endpoint.
set ::env(TNS_END_PERCENT) 10

# Place the SRAM pin antenna diodes
source [file join [file dirname [info script]] sram_antenna.tcl]
