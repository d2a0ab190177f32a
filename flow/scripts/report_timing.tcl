# Slack by clock and corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)
read_sdc $::env(FLOW_SDC_FILE)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

puts [format "%-14s %-5s %10s %12s %8s %10s %12s %8s" clock corner "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach corner $::env(CORNERS) {
    set line [format "%-14s %-5s" $clock $corner]
    foreach delay {max min} {
      set paths [find_timing_paths -path_group $clock -path_delay $delay -corner $corner -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1]
      set worst "-"
      set total 0.0
      set failing 0
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "-"} {
          set worst [format %.3f $slack]
        }
        if {$slack < 0.0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      append line [format " %10s %12.3f %8d" $worst $total $failing]
    }
    puts $line
  }
}
