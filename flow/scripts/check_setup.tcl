# Constraint, macro and supply checks on a placed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {ok item detail} {
  global passed failed
  if {$ok} {
    puts "PASS $item: $detail"
    incr passed
  } else {
    puts "FAIL $item: $detail"
    incr failed
  }
}

# Read the flow SDC and keep its warnings
# A warning here is a constraint that matches nothing or cannot apply, such as a port that does
# not exist or an input delay on an output.
utl::redirectStringBegin
set sdc_error [catch {read_sdc $::env(FLOW_SDC_FILE)} message]
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
set warnings [regexp -all -line {^\[WARNING [A-Z]+-[0-9]+\]} $sdc_log]
result [expr {!$sdc_error && $warnings == 0}] "constraints read" \
  "[file tail $::env(FLOW_SDC_FILE)]: $warnings warnings[expr {$sdc_error ? ", error: $message" : ""}]"

if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

# Find the spare flops held by tie cells
# A register whose name matches SCAN_SPARE_PATTERN is left out of the unclocked registers only while its clock and
# every other input sit on a net that a tie cell drives and no port reaches. A spare taken into use, or one with a
# floating pin, is judged as any other register.
set spare_pattern [expr {[info exists ::env(SCAN_SPARE_PATTERN)] ? $::env(SCAN_SPARE_PATTERN) : ""}]
set tied_spares {}
foreach inst [expr {$spare_pattern eq "" ? {} : [$block getInsts]}] {
  if {![regexp -- $spare_pattern [$inst getName]]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set tie 0
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [regexp {^sg13g2_tie(hi|lo)$} [[[$driver getInst] getMaster] getName]]} {
          set tie 1
        }
      }
    }
    if {!$tie} {
      set tied 0
    }
  }
  if {$tied} {
    dict set tied_spares [$inst getName] 1
  }
}

# Check that every endpoint is constrained and every register clocked
# Registers that see several clocks are reported only, since the flow reads one SDC for all modes.
foreach {flag item} {
  -unconstrained_endpoints "unconstrained endpoints"
  -no_clock "unclocked registers"
  -loops "combinational loops"
  -generated_clocks "generated clocks"
  -multiple_clock "registers on several clocks"
} {
  sta::redirect_string_begin
  check_setup -verbose $flag
  set report [sta::redirect_string_end]
  set count 0
  set spares 0
  set lines {}
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (?:are|is) ([0-9]+)} $line -> number]} {
      incr count $number
    } elseif {[regexp {^Warning:} $line]} {
      incr count
    } elseif {$flag eq "-no_clock" && [regexp {^\s+(\S+)/[^/]+$} $line -> name] && [dict exists $tied_spares $name]} {
      incr spares
      continue
    }
    lappend lines $line
  }
  set count [expr {$count - $spares}]
  if {$flag eq "-multiple_clock"} {
    puts "INFO $item: $count"
    continue
  }
  if {$count > 0} {
    puts [join [lrange $lines 0 40] "\n"]
  }
  set detail "$count found"
  if {$flag eq "-no_clock" && $spare_pattern ne ""} {
    append detail ", $spares spare flops with tied inputs left out"
  }
  result [expr {$count == 0}] $item $detail
}

# Check the macros
# They must be fixed, inside the core, on the manufacturing grid and clear of each other.
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
result [expr {[llength $macros] > 0 && [llength $problems] == 0}] "macro placement" \
  "[llength $macros] macros[expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"

# Check cell placement once the cells are legal
if {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)} {
  utl::redirectStringBegin
  set placement_error [catch {check_placement -verbose} message]
  set placement_log [utl::redirectStringEnd]
  puts -nonewline $placement_log
  result [expr {!$placement_error}] "cell placement" [expr {$placement_error ? $message : "legal"}]
}

# Check that every supply pin is on a supply net of its kind
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $unconnected] == 0}] "supply pins" \
  "[llength $unconnected] unconnected[expr {[llength $unconnected] ? ": [join [lrange $unconnected 0 9] {, }]" : ""}]"

# Check the grid's connectivity
# Before detailed placement the cells do not sit on the rails yet, so only the grid and the fixed
# macros are traced.
set grid_args {}
if {![info exists ::env(CHECK_LEGAL)] || !$::env(CHECK_LEGAL)} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  utl::redirectStringBegin
  set grid_error [catch {check_power_grid -net $net {*}$grid_args} message]
  set grid_log [utl::redirectStringEnd]
  puts -nonewline [join [lrange [split $grid_log "\n"] 0 20] "\n"]
  result [expr {!$grid_error}] "power grid $net" [expr {$grid_error ? $message : "connected"}]
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
