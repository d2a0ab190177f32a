# Saturation flag ECO: detailed routing of a round

# ECO_ROUTE_INPUT names the globally routed database, ECO_ROUTE_OUTPUT the routed and filled one, and
# ECO_ROUTE_STEM the reports and the extraction of the round. Unlike the closure ECO's routing, this round keeps
# the wires that the closure ECO's misread test lists (over 1,000 nets on the release database, against five that
# the router misread on r09) and routes again only the nets that an earlier attempt names.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTE_INPUT) eco_start.sdc
source $::env(SAT_FLOW_SCRIPTS)/eco_common.tcl
set block [ord::get_db_block]

# Route again the nets of pins that the router found no access to, and the nets that it could not read
# An earlier attempt stopped with DRT-1231 on these pins, or with DRT-1010 on these nets. They keep their guides.
set pin_nets {}
if {[file exists $::env(ECO_REROUTE_PINS)]} {
  set file [open $::env(ECO_REROUTE_PINS)]
  foreach pin_name [split [string trim [read $file]] \n] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: no net on pin $pin_name"
    }
    lappend pin_nets [$iterm getNet]
  }
  close $file
}
if {[file exists $::env(ECO_REROUTE_NETS)]} {
  set file [open $::env(ECO_REROUTE_NETS)]
  foreach net_name [split [string trim [read $file]] \n] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "ECO: no net $net_name"
    }
    lappend pin_nets $net
  }
  close $file
}
puts "ECO: [eco_destroy_wires $pin_nets] wires destroyed on [llength $pin_nets] nets from earlier attempts"

# Route the changed nets
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_ROUTE_STEM)_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
proc route_changed_nets {block route_args} {
  set start [clock seconds]
  detailed_route {*}$route_args
  puts "ECO: detailed routing took [expr {[clock seconds] - $start}] s"
}
route_changed_nets $block $route_args

# Repair antennas, up to three rounds
# Rerouted long nets can break the rule again: r24's single round left two nets (272.5 and 231.8 for 200). A
# round runs only while the checker finds a net over the rule, since each costs a detailed route of its own.
for {set round 1} {$round <= 3} {incr round} {
  set antenna_nets [check_antennas]
  puts "ECO: $antenna_nets nets over the antenna rule before round $round"
  if {$antenna_nets == 0} {
    break
  }
  repair_antennas
  route_changed_nets $block $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_ROUTE_STEM)_antennas.log

# Count the router's violations
set report [open $::env(REPORTS_DIR)/$::env(ECO_ROUTE_STEM)_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "ECO: $violations routing violations"
if {![design_is_routed]} {
  error "ECO: unrouted nets"
}

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database ahead of the extraction
# extract_parasitics drops the router's patches from the wires, which left r22's database with 9,779 minimum area
# violations in sign-off's routing check.
if {$violations > 0} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_STEM)_failed.odb
  error "ECO: $violations routing violations remain"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_OUTPUT)

# Time the result from its own extraction
# The flow's extraction is read once for each corner with the capacitance scale of the parasitics that the
# repair read, so that before and after compare alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/$::env(ECO_ROUTE_STEM).spef
write_spef $spef
set file [open $spef]
set text [read $file]
close $file
foreach {corner source} $::env(ECO_PARASITICS) {
  set file [open $source]
  regexp -line {^\*C_UNIT .*$} [read $file 2000] unit
  close $file
  set corner_spef $::env(OBJECTS_DIR)/$::env(ECO_ROUTE_STEM)_$corner.spef
  set file [open $corner_spef w]
  puts -nonewline $file [regsub -line {^\*C_UNIT .*$} $text $unit]
  close $file
  puts "ECO: $corner_spef with $unit"
  read_spef -corner $corner $corner_spef
}
eco_report_slacks routed
