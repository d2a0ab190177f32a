# Worst paths of the change in one mode and corner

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
report_checks -path_delay max -group_path_count 1 -format end > /dev/null

# Report the worst path into each endpoint of the change
# The endpoints are the taken flops' data pins and ahb_hrdata[4]'s, which the change's gates feed.
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set file [open $::env(PATHS_ROLES)]
set pins {}
foreach line [split [string trim [read $file]] \n] {
  set inst [lindex $line 1]
  if {[string match *sdfrbp* [lindex $line 2]]} {
    lappend pins [get_pins $inst/D]
  }
}
close $file
lappend pins [get_pins {u_ahb.ahb_hrdata\[4\]$_DFF_PN0_/D}]
foreach pin $pins {
  set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
  puts [format "Change paths %s %s %s: %s slack %s ns" $::env(PATHS_MODE) $corner [get_full_name $pin] \
    [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
}
report_checks -path_delay $delay -to $pins -group_path_count 1 -fields {capacitance slew net} -digits 3

# Report the new sinks' clock arrival beside their leaf neighbours
foreach line [split [string trim [exec cat $::env(PATHS_ROLES)]] \n] {
  if {![string match *sdfrbp* [lindex $line 2]]} {
    continue
  }
  set clock_pin [get_pins [lindex $line 1]/CLK]
  set net [get_nets -of_objects $clock_pin]
  set arrivals {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set arrival [get_property $load arrival_max_rise]
    lappend arrivals [format "%s %.3f" [get_full_name $load] $arrival]
  }
  puts "Change clock $::env(PATHS_MODE) $corner [get_full_name $net]: [join $arrivals {, }]"
}
