# Timing model of one mode at one corner

foreach name {VIEW_DB VIEW_MODE VIEW_CORNER VIEW_SDC VIEW_SPEF VIEW_LIB VIEW_REPORTS VIEW_RUN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "VIEWS ERROR $name is not set"
    exit 1
  }
}
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set reports $::env(VIEW_REPORTS)
file mkdir $reports

# Read one corner only
# With several corners in one session the fast model gets the slow corner's clock-to-output.
set lib_variable "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($lib_variable)]} {
  puts "VIEWS ERROR no $lib_variable for corner $corner"
  exit 1
}
foreach lib $::env($lib_variable) {
  read_liberty $lib
}

# Read the SDC ahead of the parasitics
# A set_load read after the SPEF is not timed until the SPEF is read again.
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Time the design once before reading properties
report_checks -path_delay max -group_path_count 1 -format end > /dev/null

# Write the flat reference for every port
proc write_port_reports {file_name} {
  set channel [open $file_name w]
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$direction eq "input"} {
      set option -from
    } elseif {$direction eq "output"} {
      set option -to
    } else {
      continue
    }
    sta::redirect_string_begin
    report_checks $option $object -path_delay min_max -group_path_count 8 -format json
    set text [sta::redirect_string_end]
    puts $channel "$port\t$direction\t[string map {"\n" " "} $text]"
  }
  close $channel
}

# Report the ports as the SDC sets them, derates included
write_port_reports $reports/flat_${mode}_${corner}_derated.jsonl

# Report the pass-through stages
# VIEW_PT_OUT_STAGE names the output stage's registers where a synthesis names them otherwise than release 1.1's
# (release 1.2's gating step names them east_stage); by default they are pt_out.
set east_pattern {u_pass_through.pt_out*}
if {[info exists ::env(VIEW_PT_OUT_STAGE)] && $::env(VIEW_PT_OUT_STAGE) ne ""} {
  set east_pattern $::env(VIEW_PT_OUT_STAGE)
}
set west [get_cells -quiet {u_pass_through.west_stage*}]
set east [get_cells -quiet $east_pattern]
if {[llength $west] == 0 || [llength $east] == 0} {
  puts "VIEWS ERROR pass-through stages not found"
  exit 1
}
set channel [open $reports/figures_${mode}_${corner}.tsv w]
foreach delay {max min} {
  set paths [find_timing_paths -from $west -to $east -path_delay $delay -group_path_count 1]
  set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  puts $channel "pass_through_stage_slack\t$delay\t$slack"
}

# Report the insertion from the source pins to the port flops
set groups [list symbol_capture {u_fifo.input_data* u_fifo.input_phase* u_fifo.input_first* u_fifo.input_valid*} \
  sym_ready {u_fifo.sym_ready*} pass_through_west {u_pass_through.west_stage*} pass_through_east $east_pattern]
foreach {group pattern} $groups {
  set early {}
  set late {}
  foreach cell [get_cells -quiet $pattern] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        continue
      }
      set arrival_min [get_property $pin arrival_min_rise]
      set arrival_max [get_property $pin arrival_max_rise]
      if {$arrival_min ne "" && $arrival_max ne ""} {
        lappend early $arrival_min
        lappend late $arrival_max
      }
    }
  }
  if {[llength $early]} {
    puts $channel [format "insertion\t%s\t%d\t%.3f\t%.3f" $group [llength $early] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  } else {
    puts $channel "insertion\t$group\t0\tnone\tnone"
  }
}
close $channel

# Report the ports without derates, as the model sees them
unset_timing_derate
write_port_reports $reports/flat_${mode}_${corner}.jsonl

# Write the model without the output load
# write_timing_model sets the port delays, loads and derates aside, but a load set aside after the SPEF is still
# timed, and its clock-to-output arcs then counted it twice (46 ps late at 10 fF on r15). So the load is cleared
# and the SPEF read again first. The model holds neither the OCV derates nor the boundary budgets.
set_load 0.0 [all_outputs]
read_spef $::env(VIEW_SPEF)
set library cuesta_jta_${mode}_${corner}
set raw $::env(VIEW_LIB).raw
write_timing_model -library_name $library -cell_name cuesta_jta $raw
if {![file exists $raw]} {
  puts "VIEWS ERROR write_timing_model wrote no $raw"
  exit 1
}

# Mark the fast corner as an estimate
# The SRAM has no -40 C view, so its -55 C fast view stands in beside the cells' -40 C view.
set header [list \
  "CUESTA-JTA timing model, mode $mode, $corner corner, run $::env(VIEW_RUN)" \
  "Written by flow/scripts/views_timing.tcl with write_timing_model from the routed database," \
  "one corner loaded, parasitics from [file tail $::env(VIEW_SPEF)], constraints from [file tail $::env(VIEW_SDC)]" \
  "(the mode SDC without its input driving cell). OCV derates and clock uncertainty are not in the arcs." \
  "Cell libraries: [join [lmap lib $::env($lib_variable) {file tail $lib}] {, }]"]
if {$corner eq "fast"} {
  lappend header \
    "ESTIMATE: the SRAM has no fast view at -40 C. Its fast_1p32V_m55C view stands in beside the cells'" \
    "fast_1p32V_m40C view, so SRAM paths in this model are 15 C colder than the cells."
}
set channel [open $::env(VIEW_LIB) w]
puts $channel "/*"
foreach line $header {
  puts $channel "  $line"
}
puts $channel "*/"
set input [open $raw]
fcopy $input $channel
close $input
close $channel
file delete $raw

puts "VIEWS wrote $::env(VIEW_LIB)"
