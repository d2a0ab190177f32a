# Scan chains with clock gates, then spare cells

source [file join [file dirname [info script]] scan_stitch_gated.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
