# Slack by clock and corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts [format "%-14s %-5s %10s %12s %8s %10s %12s %8s" clock corner "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
foreach clock [lsort [get_object_name [all_clocks]]] {
  foreach corner $::env(CORNERS) {
    set line [format "%-14s %-5s" $clock $corner]
    foreach delay {max min} {
      set paths [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
      set worst [sta::time_sta_ui [get_property [lindex [find_timing_paths -path_group $clock \
        -path_delay $delay -corner $corner] 0] slack]]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      append line [format " %10s %12.3f %8d" $worst [sta::time_sta_ui $total] [llength $paths]]
    }
    puts $line
  }
}
