# Worst slack of each path group of the release 1.5 database under one standard cell Liberty, one mode and corner
# The flow and sign-off read the standard cell models of the flow's platform. The kit ships a later revision of the
# same models. This report times the routed database, on sign-off's extraction, with the models that PROBE_LIBS
# names (flow or kit), so that the two can be set side by side. It does not judge anything.
set corner $::env(PROBE_CORNER)
set names {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib}
}
lassign [dict get $names $corner] cell_lib sram_lib
set cell_dirs [dict create \
  flow $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib \
  kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib]
set cell_path [dict get $cell_dirs $::env(PROBE_LIBS)]/$cell_lib
if {![file exists $cell_path]} {
  puts "Liberty probe: no $cell_path"
  exit 1
}
set revision [lindex [regexp -inline {Revision: ([0-9.]+)} [exec grep -m1 Revision $cell_path]] 1]
read_liberty $cell_path
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram_lib
read_db $::env(PROBE_DB)

# Sign-off's order: extraction, constraints, then the extraction again
read_spef $::env(PROBE_SPEF)
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(PROBE_SPEF)

# One line per path group and check
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set count 0
foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
  puts [format "Liberty probe %s %s %s %s: %s %.3f ns at %s" $::env(PROBE_LIBS) $revision $::env(PROBE_MODE) \
    $corner [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
  incr count
}
if {$count == 0} {
  puts "Liberty probe: no timed path"
  exit 1
}
