set buffer_chain_length 3

# Setup repair can string dozens of rebuffer cells one after another on a
# side branch, which then becomes the critical path (30 of them, 660 ps, on
# one magnitude path after the tree). Chains of at least min_length such
# buffers are taken out again. An empty list would make remove_buffers strip
# every buffer, the clock tree too, so it is only called with names.
proc remove_buffer_chains {min_length} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set fed_by_chain 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set fed_by_chain 1
      }
    }
    if {$fed_by_chain} continue
    set chain [list $inst]
    while 1 {
      set next ""
      foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq "" || [llength [[[[lindex $chain end] findITerm Y] getNet] getITerms]] != 2} break
      lappend chain $next
    }
    if {[llength $chain] >= $min_length} {
      foreach member $chain {
        lappend names [$member getName]
      }
    }
  }
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "buffer chains: [llength $names] rebuffer cells removed"
  return [llength $names]
}
