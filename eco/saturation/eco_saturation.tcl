# Saturation flag ECO on the release 1.0 database

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source $::env(SAT_FLOW_SCRIPTS)/eco_common.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

remove_fillers
set before [cell_state $block]
global_route -start_incremental

# Read the release database's extraction for each corner
# New and changed nets are then estimated from placement.
estimate_parasitics -placement
foreach {corner spef} $::env(ECO_PARASITICS) {
  puts "ECO: $spef for the $corner corner"
  read_spef -corner $corner $spef
}
est::set_parasitics_src placement
eco_report_slacks start

# Index the registers by their RTL names
# Synthesis appends the cell type to each register name ($_DFF_PN0_ and the like), and the database escapes
# brackets, so both are taken off for the look-up.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> name]} {
    dict set registers [string map {\\ {}} $name] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "ECO: no register $name in the database"
  }
  return [dict get $::registers $name]
}

# Return the net on a register's Q, giving the pin a net where only Q_N was used
proc register_q {name} {
  set iterm [[register $name] findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_sat_[string map {. _ [ _ ] {}} $name]_q"]
    $iterm connect $net
  }
  return $net
}

proc register_pin_net {name pin} {
  set net [[[register $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $name/$pin has no net"
  }
  return $net
}

# Return the net behind an input port's buffer
# Sign-off wants a buffer between every port and logic, so the change reads the output of the port's input buffer,
# or of a delay cell on the port where the port has no plain buffer.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ECO: no port $name"
  }
  foreach pattern {sg13g2_buf_* sg13g2_dlygate*} {
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match $pattern [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            return [$output getNet]
          }
        }
      }
    }
  }
  error "ECO: port $name has no input buffer"
}

# Add a cell and its output net
# Connections are pin and net pairs. The output pin gets a new net of the given name unless one is passed.
set added_cells {}
proc add_cell {master name connections {output ""} {output_net ""}} {
  set master_object [$::db findMaster $master]
  if {$master_object eq "NULL"} {
    error "ECO: no master $master"
  }
  set inst [odb::dbInst_create $::block $master_object $name]
  if {$inst eq "NULL"} {
    error "ECO: could not create $name"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added_cells $inst
  if {$output eq ""} {
    return $inst
  }
  if {$output_net eq ""} {
    set output_net [odb::dbNet_create $::block "${name}_net"]
  }
  [$inst findITerm $output] connect $output_net
  return $output_net
}

# Build the lost-update term of each bank
# Flops keep the register names of the patched RTL's synthesis, so that the equivalence check pairs them.
set clock_of {}
set lost_terms {}
for {set bank 0} {$bank < 8} {incr bank} {
  set path "u_bins.g_bank\[$bank\].u_bank"
  set cell "u_bins.g_bank\\\[$bank\\\].u_bank"

  # Select bit 0 of the value before the change, as the increment does
  set forward_bit [add_cell sg13g2_mux2_1 eco_sat_bank${bank}_forward_mux \
    [list A0 [register_q $path.read_capture_q\[0\]] A1 [register_q $path.s2_forward_q\[0\]] \
          S [register_q $path.s2_forward_hit]] X]
  set old_bit [add_cell sg13g2_mux2_1 eco_sat_bank${bank}_old_bit_mux \
    [list A0 $forward_bit A1 [register_q $path.write_value\[0\]] S [register_q $path.s2_match_newest]] X]

  # Mark an update with an odd old value
  set update [add_cell sg13g2_nor2_1 eco_sat_bank${bank}_update_nor \
    [list A [register_q $path.s2_op\[0\]] B [register_q $path.s2_op\[1\]]] Y]
  set update_odd [add_cell sg13g2_and3_1 eco_sat_bank${bank}_update_and \
    [list A [register_q $path.s2_valid] B $update C $old_bit] X]
  set s3 [add_cell sg13g2_dfrbpq_1 "$cell.s3_update_odd\$_DFF_PN0_" [list D $update_odd] Q]
  set s4 [add_cell sg13g2_dfrbpq_1 "$cell.s4_update_odd\$_DFF_PN0_" [list D $s3] Q]

  # Test the written value for all ones
  set quads {}
  for {set quad 0} {$quad < 8} {incr quad} {
    set bits {}
    foreach pin {A B C D} bit [list [expr {4 * $quad}] [expr {4 * $quad + 1}] [expr {4 * $quad + 2}] \
                                 [expr {4 * $quad + 3}]] {
      lappend bits $pin [register_q $path.written_q\[$bit\]]
    }
    lappend quads [add_cell sg13g2_nand4_1 eco_sat_bank${bank}_ones_nand_$quad $bits Y]
  }
  set low [add_cell sg13g2_nor4_1 eco_sat_bank${bank}_ones_low_nor \
    [list A [lindex $quads 0] B [lindex $quads 1] C [lindex $quads 2] D [lindex $quads 3]] Y]
  set high [add_cell sg13g2_nor4_1 eco_sat_bank${bank}_ones_high_nor \
    [list A [lindex $quads 4] B [lindex $quads 5] C [lindex $quads 6] D [lindex $quads 7]] Y]
  set lost [add_cell sg13g2_and3_1 eco_sat_bank${bank}_lost_and [list A $low B $high C $s4] X]
  lappend lost_terms [add_cell sg13g2_dfrbpq_1 "$cell.update_lost\$_DFF_PN0_" [list D $lost] Q]

  dict set clock_of "$cell.s3_update_odd\$_DFF_PN0_" [list core "bank $bank"]
  dict set clock_of "$cell.s4_update_odd\$_DFF_PN0_" [list core "bank $bank"]
  dict set clock_of "$cell.update_lost\$_DFF_PN0_" [list core "bank $bank"]
}

# Keep a lost update until the zeroing of a clear
# The clear state register is one-hot after synthesis, and its bit 1 is the zeroing state.
set zeroing [register_q u_bins.clear_state\[1\]]
set lost_low [add_cell sg13g2_or4_1 eco_sat_lost_low_or \
  [list A [lindex $lost_terms 0] B [lindex $lost_terms 1] C [lindex $lost_terms 2] D [lindex $lost_terms 3]] X]
set lost_high [add_cell sg13g2_or4_1 eco_sat_lost_high_or \
  [list A [lindex $lost_terms 4] B [lindex $lost_terms 5] C [lindex $lost_terms 6] D [lindex $lost_terms 7]] X]
set saturated [odb::dbNet_create $block eco_sat_saturated_net]
set keep_n [add_cell sg13g2_nor3_1 eco_sat_keep_nor [list A $lost_low B $lost_high C $saturated] Y]
set saturated_d [add_cell sg13g2_nor2_1 eco_sat_zeroing_nor [list A $keep_n B $zeroing] Y]
add_cell sg13g2_dfrbpq_1 "u_bins.saturated\$_DFFE_PN0P_" \
  [list D $saturated_d] Q $saturated
dict set clock_of "u_bins.saturated\$_DFFE_PN0P_" [list core engine]

# Synchronize the flag into hclk
set stage0 [add_cell sg13g2_dfrbpq_1 "u_ahb.u_saturated_sync.sync_stage\\\[0\\\]\$_DFF_PN0_" \
  [list D $saturated] Q]
set saturated_seen [add_cell sg13g2_dfrbpq_1 "u_ahb.u_saturated_sync.sync_stage\\\[1\\\]\$_DFF_PN0_" \
  [list D $stage0] Q]
dict set clock_of "u_ahb.u_saturated_sync.sync_stage\\\[0\\\]\$_DFF_PN0_" [list hclk sync]
dict set clock_of "u_ahb.u_saturated_sync.sync_stage\\\[1\\\]\$_DFF_PN0_" [list hclk sync]

# Decode a STATUS read in the address phase
# The read loads HRDATA in the idle bus state for a word read of address 0x000C. Outside it, and in test mode,
# HRDATA bit 3 keeps its release 1.0 input. The bus state register is one-hot after synthesis, and the idle state
# is decoded as none of the other three bits set, as synthesis decodes the default branch, so that the next state
# of HRDATA bit 3 equals the patched synthesis's in every state of the register, not only the reachable ones.
set idle [add_cell sg13g2_nor3_1 eco_sat_status_idle_nor \
  [list A [register_q u_ahb.bus_state\[1\]] B [register_q u_ahb.bus_state\[2\]] C [register_q u_ahb.bus_state\[3\]]] Y]
set request_n [add_cell sg13g2_nand4_1 eco_sat_status_request_nand \
  [list A [port_net ahb_hsel] B [port_net ahb_hready] C [port_net ahb_htrans\[1\]] D [port_net ahb_hsize\[1\]]] Y]
set flag_n [add_cell sg13g2_nand4_1 eco_sat_status_flag_nand \
  [list A [port_net ahb_haddr\[3\]] B [port_net ahb_haddr\[2\]] C $idle D $saturated_seen] Y]
set size_zero [add_cell sg13g2_nor4_1 eco_sat_status_size_nor \
  [list A [port_net ahb_hsize\[2\]] B [port_net ahb_hsize\[0\]] C [port_net ahb_haddr\[1\]] \
        D [port_net ahb_haddr\[0\]]] Y]
set page_zero [add_cell sg13g2_nor4_1 eco_sat_status_page_nor \
  [list A [port_net ahb_haddr\[13\]] B [port_net ahb_haddr\[12\]] C [port_net ahb_haddr\[11\]] \
        D [port_net ahb_haddr\[10\]]] Y]
set window_zero [add_cell sg13g2_nor4_1 eco_sat_status_window_nor \
  [list A [port_net ahb_haddr\[9\]] B [port_net ahb_haddr\[8\]] C [port_net ahb_haddr\[7\]] \
        D [port_net ahb_haddr\[6\]]] Y]
set read_zero [add_cell sg13g2_nor4_1 eco_sat_status_read_nor \
  [list A [port_net ahb_haddr\[5\]] B [port_net ahb_haddr\[4\]] C [port_net ahb_hwrite] D [port_net test_mode]] Y]
set address_n [add_cell sg13g2_nand4_1 eco_sat_status_address_nand \
  [list A $size_zero B $page_zero C $window_zero D $read_zero] Y]
set status_bit [add_cell sg13g2_nor3_1 eco_sat_status_bit_nor [list A $request_n B $flag_n C $address_n] Y]

# Merge the bit into HRDATA bit 3
set hrdata_d [[register u_ahb.ahb_hrdata\[3\]] findITerm D]
set old_d [$hrdata_d getNet]
$hrdata_d disconnect
$hrdata_d connect [add_cell sg13g2_or2_1 eco_sat_hrdata_or [list A $old_d B $status_bit] X]
puts "ECO: [llength $added_cells] cells added for the flag"

# Connect the supplies
global_connect

# Place the new cells from their data flow
# Each new cell goes to the mean place of the cells that it connects to, the release cells fixed and the new ones
# moving, until the places settle. Clock and reset pins, and nets of more than 24 pins, are left out.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc net_neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK RESET_B}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend places [$other getInst]
      }
    }
  }
  return $places
}
set place [dict create]
foreach inst $added_cells {
  set xs {}
  set ys {}
  foreach other [net_neighbours $inst] {
    if {[lsearch -exact $added_cells $other] < 0} {
      lassign [center $other] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    dict set place $inst [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
                                [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
  }
}
for {set pass 0} {$pass < 40} {incr pass} {
  foreach inst $added_cells {
    set xs {}
    set ys {}
    foreach other [net_neighbours $inst] {
      if {[dict exists $place $other]} {
        lassign [dict get $place $other] x y
      } elseif {[lsearch -exact $added_cells $other] >= 0} {
        continue
      } else {
        lassign [center $other] x y
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      dict set place $inst [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
                                  [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
    }
  }
}
foreach inst $added_cells {
  lassign [dict get $place $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  puts [format "ECO: %s at %.1f %.1f" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Hang each new flop group on a clock leaf and a reset net
# A group takes a net of its clock or reset that has room for it within 60 um of its flops. Otherwise it gets a
# buffer of its own, a copy of the nearest net's buffer on the same parent net and placed beside it, so that it sees
# the latency of its neighbours and only its own wire is new. The Liberty fanout limit of 8 binds every net. The
# flops of one bank share their nets, so that their chain of one-cycle paths sees no skew. The candidate nets are
# those of the release flops of the same unit and reset, and only nets driven by a buffer count, since reset pins
# of flops without a reset are tied.
set fanout_limit 8
set net_reach [expr {60 * $dbu}]
proc pin_nets {pattern pin} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm $pin] ne "NULL"} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc sink_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}
set candidates(CLK,core) [pin_nets u_bins.* CLK]
set candidates(CLK,hclk) [pin_nets u_ahb.* CLK]
set candidates(RESET_B,core) [pin_nets u_bins.* RESET_B]
set candidates(RESET_B,hclk) [concat [pin_nets u_ahb.u_*_sync.* RESET_B] [pin_nets u_ahb.g_cw_sync* RESET_B]]
set groups [dict create]
dict for {name domain_group} $clock_of {
  dict lappend groups $domain_group [$block findInst $name]
}
set copies 0
foreach pin {CLK RESET_B} {
  dict for {domain_group flops} $groups {
    set domain [lindex $domain_group 0]
    set xs [lmap inst $flops {lindex [center $inst] 0}]
    set ys [lmap inst $flops {lindex [center $inst] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set ranked {}
    foreach net $candidates($pin,$domain) {
      lassign [center [[net_driver $net] getInst]] net_x net_y
      lappend ranked [list [expr {abs($net_x - $x) + abs($net_y - $y)}] $net]
    }
    set ranked [lsort -real -index 0 $ranked]
    set chosen ""
    foreach entry $ranked {
      lassign $entry distance net
      if {$distance > $net_reach} {
        break
      }
      if {[sink_count $net] + [llength $flops] <= $fanout_limit} {
        set chosen $net
        puts [format "ECO: %s %s on %s, %d sinks, driver %.1f um away" $domain_group $pin [$net getName] \
                [sink_count $net] [expr {$distance / double($dbu)}]]
        break
      }
    }
    if {$chosen eq ""} {
      foreach entry $ranked {
        lassign $entry distance net
        set driver [[net_driver $net] getInst]
        set parent ""
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set parent [$iterm getNet]
            set input_pin [[$iterm getMTerm] getName]
          }
        }
        if {$parent eq "" || [sink_count $parent] + 1 > $fanout_limit} {
          continue
        }
        incr copies
        set name eco_sat_[string tolower $pin]_buffer_$copies
        set chosen [odb::dbNet_create $block ${name}_net]
        $chosen setSigType [$net getSigType]
        set buffer [odb::dbInst_create $block [$driver getMaster] $name]
        [$buffer findITerm $input_pin] connect $parent
        [$buffer findITerm [[[net_driver $net] getMTerm] getName]] connect $chosen
        lassign [center $driver] sibling_x sibling_y
        $buffer setLocation [expr {round($sibling_x)}] [expr {round($sibling_y)}]
        $buffer setPlacementStatus PLACED
        lappend added_cells $buffer
        puts [format "ECO: %s %s on new %s (%s) from %s, sibling driver %.1f um away" $domain_group $pin $name \
                [[$driver getMaster] getName] [$parent getName] [expr {$distance / double($dbu)}]]
        break
      }
    }
    if {$chosen eq ""} {
      error "ECO: no $pin net or parent net has room for $domain_group"
    }
    foreach inst $flops {
      [$inst findITerm $pin] connect $chosen
    }
  }
}
global_connect

# Read the constraints again and legalise the new cells only
# The crossing's exceptions name the new synchronizer, which did not exist when they were first read. Timing is
# repaired in the next round, from the extraction of the routed change.
read_sdc $::env(RESULTS_DIR)/eco_start.sdc
eco_legalize $block $before

# Route the changed nets globally
set touched [eco_touched_nets $block $before]
eco_route_globally $block $touched
orfs_write_db $::env(RESULTS_DIR)/6_0_saturation_global.odb
