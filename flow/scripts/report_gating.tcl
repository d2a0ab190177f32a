# Gating checks of the clock gates

# Load one corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {$::env(GATING_CORNER) eq "slow"} {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
} else {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
}

# Read the routed block in one mode
read_db $::env(GATING_DB)
read_sdc $::env(GATING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GATING_SPEF)

# Collect the enable pins of the gates
set enables {}
foreach pin [get_pins -hierarchical -quiet */GATE] {
  if {[string match sg13g2_slgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend enables $pin
  }
}
puts "Clock gate enable pins: [llength $enables]"
if {[llength $enables] == 0} {
  puts "ERROR: no clock gate found"
  exit 1
}

# Report the worst gating path
report_checks -to $enables -path_delay $::env(GATING_DELAY) -format full_clock_expanded -digits 3
