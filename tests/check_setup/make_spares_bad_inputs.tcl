# Bad inputs for the constraint check on release 1.3

set out $::env(OUT)
file mkdir $out
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Pick the first two spare flops by name
set names {}
foreach inst [$block getInsts] {
  if {[regexp -- $::env(SCAN_SPARE_PATTERN) [$inst getName]] && [string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
set names [lsort -dictionary $names]
if {[llength $names] < 2} {
  puts "Found [llength $names] spare flops, two are needed"
  exit 1
}
puts "Found [llength $names] spare flops"

# Write a copy with one pin of a spare off its tie net
# The database refuses to change a do-not-touch cell or net, so the marks are cleared for the edit and the pin goes
# back to its tie net afterwards, which leaves one fault in each copy.
proc write_floating {name pin case} {
  global block out
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  set inst_mark [$inst isDoNotTouch]
  set tie_mark [$tie isDoNotTouch]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  $iterm disconnect
  write_db $out/$case.odb
  puts "Left $name/$pin floating, off [$tie getName], in $case.odb"
  $iterm connect $tie
  $tie setDoNotTouch $tie_mark
  $inst setDoNotTouch $inst_mark
}

write_floating [lindex $names 0] CLK floating_clock
write_floating [lindex $names 1] RESET_B floating_reset
