# Scan flip-flops

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every rising-edge flip-flop for the scan flop
# This runs before the power grid is built, because scan_replace crashes on a gridded IHP design.
# Flip-flops clocked through an inverter, such as the enables of the core clock mux, stay plain.
set replaced 0
set falling {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_dfrbpq?_[0-9]+$} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  lassign [clock_source [$inst findITerm CLK]] root inverted
  if {$inverted} {
    lappend falling $name
    continue
  }
  set scan [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D RESET_B Q Q_N} {
    set old [$inst findITerm $pin]
    if {$old ne "NULL" && [$old getNet] ne "NULL"} {
      [$scan findITerm $pin] connect [$old getNet]
    }
  }
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr replaced
}
puts "Scan: replaced $replaced flip-flops with $::env(SCAN_FLOP)"
foreach name $falling {
  puts "Scan: left $name out, it is clocked on the falling edge"
}
