# Before the clock tree

source [file join [file dirname [info script]] core_mux_placement.tcl]
source [file join [file dirname [info script]] sram_clock_pins.tcl]
sram_clock_detach
