# Slow-corner SDF for the switching simulation

set results [expr {[info exists ::env(FINAL_RESULTS)] ? $::env(FINAL_RESULTS) : "build/flow/results/ihp-sg13g2/cuesta_jta/eco"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/6_final.odb"}]
set sdf [expr {[info exists ::env(SDF)] ? $::env(SDF) : "build/switching/cuesta_jta_slow.sdf"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/ihp-sg13g2"}]
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Read the slow corner and the database
puts "reading $odb"
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib
read_db $odb

# Write the netlist when asked
if {[info exists ::env(VERILOG)]} {
  puts "writing $::env(VERILOG)"
  write_verilog $::env(VERILOG)
}

# Constrain for mode A
read_sdc flow/constraints/cuesta_jta_mode_a.sdc
set_propagated_clock [all_clocks]

# Open the ref_clk gate again
# The mode A constraints tie it off, which leaves its arcs out of the delay calculation. The simulation switches to
# ref_clk, so that path needs delays too.
unset_case_analysis [get_pins u_clock_reset.u_core_mux.u_gate_ref/B]

# Load the parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  puts "reading $::env(SPEF)"
  read_spef $::env(SPEF)
} else {
  puts "no SPEF given, estimating wires from placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Write the delays
file mkdir [file dirname $sdf]
puts "writing $sdf"
write_sdf -divider . -digits 4 $sdf
