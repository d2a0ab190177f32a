# Worst paths through the release 1.5 change in one mode and corner

# Read one corner only
# With two corners in one session the generated clocks' latencies mix them, so each corner runs alone.
set corner $::env(PATHS_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib}
}
lassign [dict get $corner_libs $corner] cell_lib sram_lib
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib
read_liberty $kit/sg13g2_sram/lib/$sram_lib
read_db $::env(PATHS_DB)
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# Report the worst path through each new net
# The constant nets on the released reset pins carry no path.
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set nets [lsort [lmap net [get_nets mends_*] {get_full_name $net}]]
if {[llength $nets] == 0} {
  puts "Change paths: no net of the change in $::env(PATHS_DB)"
  exit 1
}
set worst ""
foreach net $nets {
  if {[string match mends_reset_off_* $net]} {
    continue
  }
  set paths [find_timing_paths -path_delay $delay -through [get_nets $net] -group_path_count 1]
  if {[llength $paths] == 0} {
    puts [format "Change paths %s %s %s: no timed path" $::env(PATHS_MODE) $corner $net]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "Change paths %s %s %s: %s slack %.3f ns to %s" $::env(PATHS_MODE) $corner $net \
    [expr {$delay eq "max" ? "setup" : "hold"}] $slack [get_full_name [get_property $path endpoint]]]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_net $net
  }
}
puts [format "Change paths %s %s worst: %.3f ns through %s" $::env(PATHS_MODE) $corner $worst $worst_net]
report_checks -path_delay $delay -through [get_nets $worst_net] -group_path_count 1 -fields {capacitance slew net} \
  -digits 3
