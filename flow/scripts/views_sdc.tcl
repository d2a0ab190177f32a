# Self-contained mode SDC

# Usage: tclsh views_sdc.tcl MODE_SDC OUT [no_driver]
lassign $argv sdc_in sdc_out option
if {$sdc_in eq "" || $sdc_out eq ""} {
  puts stderr "usage: views_sdc.tcl MODE_SDC OUT \[no_driver\]"
  exit 1
}
set drop_driver [expr {$option eq "no_driver"}]
set dropped 0

# Copy a file, with each sourced constraint file in its place
proc inline {path} {
  global drop_driver dropped
  set text ""
  set channel [open $path]
  foreach line [split [read -nonewline $channel] "\n"] {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$} $line -> name]} {
      set included [file join [file dirname $path] $name]
      append text "# From $name\n" [inline $included] "\n# End of $name\n"
    } elseif {[regexp {^\s*source\s} $line]} {
      puts stderr "views_sdc: cannot inline '$line' in $path"
      exit 1
    } elseif {$drop_driver && [regexp {^\s*set_driving_cell\s} $line]} {
      append text "# Driving cell left out for the timing models: $line\n"
      incr dropped
    } else {
      append text $line "\n"
    }
  }
  close $channel
  return $text
}

set text [inline $sdc_in]
if {$drop_driver && $dropped == 0} {
  puts stderr "views_sdc: no set_driving_cell found in $sdc_in"
  exit 1
}

set channel [open $sdc_out w]
puts $channel "# [file rootname [file tail $sdc_in]] for integration, with its sourced files in place"
puts $channel "# Written by flow/scripts/views_sdc.tcl from flow/constraints/[file tail $sdc_in]"
puts -nonewline $channel $text
close $channel
puts "views_sdc: wrote $sdc_out"
