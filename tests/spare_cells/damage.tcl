# Damaged copies for the spare cell check

read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

# List the spares of one cluster by name
# Do-not-touch is cleared before an edit, because the database refuses to change a protected cell or net, and set
# again afterwards unless the case is about it.
proc cluster_cells {prefix} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[regexp "^${prefix}_(.+)_\[0-9\]+\$" [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    puts "DAMAGE ERROR no cell in cluster $prefix"
    exit 1
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
}

proc first_spare {prefix} {
  foreach inst [cluster_cells $prefix] {
    if {![string match ${prefix}_tie_* [$inst getName]]} {
      return $inst
    }
  }
  puts "DAMAGE ERROR no spare in cluster $prefix"
  exit 1
}

proc cluster_tiehi {prefix} {
  foreach inst [cluster_cells $prefix] {
    if {[string match ${prefix}_tiehi_* [$inst getName]]} {
      return $inst
    }
  }
  puts "DAMAGE ERROR no tiehi in cluster $prefix"
  exit 1
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc first_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old_net [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old_net ne "NULL"} {
    $old_net setDoNotTouch 0
  }
  $iterm disconnect
  if {$old_net ne "NULL"} {
    $old_net setDoNotTouch 1
  }
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch 1
    puts "DAMAGE [$inst getName]/[[$iterm getMTerm] getName] moved to [$net getName]"
  } else {
    puts "DAMAGE [$inst getName]/[[$iterm getMTerm] getName] left floating"
  }
  $inst setDoNotTouch 1
}

switch $::env(DAMAGE_CASE) {
  cluster_removed {
    set cells [cluster_cells spare_solver_2]
    foreach inst $cells {
      $inst setDoNotTouch 0
    }
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_* [$net getName]]} {
          $net setDoNotTouch 0
          odb::dbNet_destroy $net
        }
      }
    }
    foreach inst $cells {
      odb::dbInst_destroy $inst
    }
    puts "DAMAGE cluster spare_solver_2 removed, [llength $cells] cells"
  }
  input_floating {
    move_pin [first_input [first_spare spare_solver_2]] NULL
  }
  foreign_tie {
    move_pin [first_input [first_spare spare_engine_1]] [$block findNet spare_ahb_1_tie_1_net]
  }
  tie_overloaded {
    set target [$block findNet spare_syndrome_1_tie_1_net]
    foreach inst [cluster_cells spare_syndrome_1] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $target && [$iterm getNet] ne "NULL"
            && [llength [$target getITerms]] <= $::env(SPARE_TIE_FANOUT) + 1} {
          move_pin $iterm $target
        }
      }
    }
  }
  output_used {
    set spare [first_spare spare_chien_1]
    set load [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] damage_load]
    set net [odb::dbNet_create $block damage_net]
    [$load findITerm A] connect $net
    move_pin [first_output $spare] $net
  }
  not_fixed {
    set spare [first_spare spare_fifo_1]
    $spare setPlacementStatus FIRM
    puts "DAMAGE [$spare getName] set to FIRM"
  }
  tiehi_as_tie {
    set tiehi [cluster_tiehi spare_lower_left_2]
    set net [odb::dbNet_create $block damage_tiehi_net]
    $tiehi setDoNotTouch 0
    [$tiehi findITerm L_HI] connect $net
    $tiehi setDoNotTouch 1
    move_pin [first_input [first_spare spare_lower_left_2]] $net
  }
  tiehi_missing {
    set tiehi [cluster_tiehi spare_upper_right_2]
    $tiehi setDoNotTouch 0
    puts "DAMAGE [$tiehi getName] removed"
    odb::dbInst_destroy $tiehi
  }
  touchable {
    set tie [$block findInst spare_burst_1_tie_1]
    $tie setDoNotTouch 0
    puts "DAMAGE [$tie getName] no longer do-not-touch"
  }
  default {
    puts "DAMAGE ERROR unknown case $::env(DAMAGE_CASE)"
    exit 1
  }
}
write_db $::env(DAMAGE_OUT)
