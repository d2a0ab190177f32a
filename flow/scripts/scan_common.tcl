# Scan queries

# Trace a clock pin back through buffers and inverters to the cell pin or port that drives it
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [list "undriven [$net getName]" $inverted]
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] -> kind]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list "undriven" $inverted]
}

# Follow a data net back through buffers to the cell pin that drives it, if a cell does
proc data_driver {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return ""
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Input port that drives a net through buffers, if one does
proc driving_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc is_flip_flop {inst} {
  return [regexp {^sg13g2_s?dfrbpq?_[0-9]+$} [[$inst getMaster] getName]]
}

# Input pins that a net reaches through buffers
proc net_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend sinks {*}[net_sinks [[$inst getFirstOutput] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Second stage of a synchronizer whose first stage is this flip-flop, if it is one
# A first stage takes D from a tie cell, a reset pin or a flip-flop on another clock, and drives
# nothing but the D pin of one flip-flop on its own clock (scan inputs aside).
proc second_stage {inst} {
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL" || [llength [$q getBTerms]] != 0} {
    return ""
  }
  set sinks {}
  foreach sink [net_sinks $q] {
    if {[[$sink getMTerm] getName] ne "SCD"} {
      lappend sinks $sink
    }
  }
  if {[llength $sinks] != 1} {
    return ""
  }
  set sink [lindex $sinks 0]
  set next [$sink getInst]
  set root [lindex [clock_source [$inst findITerm CLK]] 0]
  if {[[$sink getMTerm] getName] ne "D" || ![is_flip_flop $next] ||
      [lindex [clock_source [$next findITerm CLK]] 0] ne $root} {
    return ""
  }
  set data [[$inst findITerm D] getNet]
  if {[driving_port $data] in {rst_n ahb_hresetn}} {
    return $next
  }
  set driver [data_driver $data]
  if {$driver eq ""} {
    return ""
  }
  set source [$driver getInst]
  if {[string match sg13g2_tie* [[$source getMaster] getName]] ||
      ([is_flip_flop $source] && [lindex [clock_source [$source findITerm CLK]] 0] ne $root)} {
    return $next
  }
  return ""
}
