# Buffer chain removal

# Remove strings of repair buffers
# Timing repair can string dozens of single-fanout rebuffer cells on one net and then fail on that path (r10: 46
# in a row on a bank's write value). Every rebuffer cell that drives exactly one other rebuffer cell, or is driven
# by one, is removed; repair then buffers the net afresh.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output ""
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      } elseif {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL" || $input eq "" || $input eq "NULL"} {
      continue
    }
    set in_chain 0
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      set in_chain 1
    }
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]
          && [llength [$input getITerms]] == 2} {
        set in_chain 1
      }
    }
    if {$in_chain} {
      lappend chained [$inst getName]
    }
  }
  puts "Buffer chains: [llength $chained] rebuffer cells in chains"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
}
