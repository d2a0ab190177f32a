# After macro placement

source [file join [file dirname [info script]] pass_through_placement.tcl]
source [file join [file dirname [info script]] sram_pin_buffers.tcl]
