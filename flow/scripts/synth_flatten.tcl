# Flat netlist after mapping

yosys -import

# Read the mapped netlist with cells as black boxes
read_liberty -lib $::env(CELL_LIB)
read_liberty -lib $::env(SRAM_LIB)
read_verilog $::env(NETLIST_IN)
hierarchy -check -top cuesta_jta

# Flatten the banks
setattr -mod -unset keep_hierarchy *
flatten
hierarchy -top cuesta_jta
opt_clean -purge

# Write the flat netlist
tee -o $::env(STAT_FILE) stat
check -assert
write_verilog -nohex -nodec $::env(NETLIST_OUT)
