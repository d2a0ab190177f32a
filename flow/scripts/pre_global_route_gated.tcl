# Before global routing, with clock gates

# Release 1.0's step: clock layers, the clock mux's flops freed, the SRAM pins' antenna diodes
source [file join [file dirname [info script]] pre_global_route.tcl]

# Horizontal capacity at the bank channels' mouths
# Release 1.0's derates (fastroute.tcl) leave Metal3 65% and Metal5 85% of their tracks. The gated layout's first
# global routes (r40, and r42's trial pA) overflowed only at the mouths of the bank channels, where the channels'
# horizontal wires leave for the side columns, on Metal3 and Metal5 (31 of 43 in pA on Metal5), with 29% of the
# resources used overall. Those two layers keep more of their tracks here.
if {[info exists ::env(GATED_GRT_HORIZONTAL)] && $::env(GATED_GRT_HORIZONTAL) ne ""} {
  lassign $::env(GATED_GRT_HORIZONTAL) metal3 metal5
  set_global_routing_layer_adjustment Metal3 $metal3
  set_global_routing_layer_adjustment Metal5 $metal5
  puts "Global routing: Metal3 derated by $metal3, Metal5 by $metal5"
}
