# Spare cells on a placed database

read_db $::env(SPARE_INPUT_DB)
source [file join [file dirname [info script]] spare_cells.tcl]
write_db $::env(SPARE_OUTPUT_DB)
