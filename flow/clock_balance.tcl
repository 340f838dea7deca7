set started [clock seconds]
source flow/load.tcl
source flow/extract.tcl
source flow/routed.tcl
load_design route

set_routing_layers -signal $signal_layers -clock $clock_layers
# The estimator needs a source before it estimates single nets, so placement
# estimates come first and the routed parasitics then replace them. Each
# corner reads the file, since one read leaves FF hold about 4 ps off.
estimate_parasitics -placement
foreach corner [dict keys $corners] {
  read_spef -corner $corner $out/route.spef
}
global_route -start_incremental

source flow/clock_procs.tcl

set tree [clock_tree]
lassign [measure $tree] sinks spans
set spans_before $spans
set before [dict merge [figures $sinks] [slacks]]
set pins_before [net_pins 1]
set masters_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
puts [format "clk_core at SS: %d sinks, insertion %.1f ps, skew %.1f ps" [dict size $sinks] \
  [dict get $before insertion_ss] [dict get $before skew_ss]]

# window at SS (ps)
# The latest sinks are brought under late_limit where their paths allow it,
# and the rest are delayed into skew_target below the latest one, a few ps
# inside the plan's 300 and 40 ps since the new wires are only estimated
# here.
set late_limit 290.0
set skew_target 34.0
# slack that a moved path keeps (ps)
set setup_guard 10.0
set hold_guard 5.0
# no path may end below its floor, the guard or the slack before if lower
set floors {}
foreach {key guard} [list setup_ss $setup_guard hold_ss $hold_guard hold_ff $hold_guard] {
  dict set floors $key [expr {min($guard, [dict get $before $key])}]
}
# edits kept, by the node whose sinks they move, and edits given back
set edits {}
set given_back {}

# take a level out of the latest branches
# A late sink's branch loses a buffer that drives nothing but the node
# below it, the highest one whose subtree stays inside the window without it.
# A buffer fed by a clock gate stays, since the gate's weak drive would then
# carry its wire.
set level_rounds 3
set removed 0
for {set round 0} {$round < $level_rounds} {incr round} {
  set claimed {}
  set covered {}
  set changed {}
  foreach leaf [late_leaves $spans $tree $late_limit] {
    foreach node [lreverse [branch $tree $leaf]] {
      if {![is_free $tree $node]} break
      set above [dict get $tree parent $node]
      if {$above eq "" || [string match clock_trunk_* $above]} continue
      set above_cell [dict get $tree cell $above]
      if {![string match BUF* [get_property $above_cell ref_name]]} continue
      if {[llength [dict get $tree children $above]] != 1 || [dict exists $tree sinks $above]} continue
      set feed [get_nets -of_objects [dict get $tree input $above]]
      set feeder [get_cells -of_objects [get_pins -of_objects $feed -filter "direction == output"]]
      if {$feeder eq "" || ![string match BUF* [get_property $feeder ref_name]]} continue
      lassign [dict get $spans $node] low high members times
      lassign [lindex [dict get $spans $above] 3] above_ss above_ff
      set saved_ss [expr {[lindex $times 0] - $above_ss}]
      set saved_ff [expr {[lindex $times 1] - $above_ff}]
      if {$low - $saved_ss < $late_limit - $skew_target} continue
      if {![shift_is_safe $members [expr {-$saved_ss}] [expr {-$saved_ff}]]} continue
      claim $tree $node
      lappend changed {*}[remove_buffer_above $above_cell [dict get $tree input $node]]
      puts [format "level %d: %s %.1f ps sooner without %s" $round $node $saved_ss $above]
      dict lappend edits $node "$above removed above"
      incr removed
      break
    }
  }
  if {[dict size $claimed] == 0} break
  remeasure $changed
  set now [figures $sinks]
  puts [format "level %d: %d buffers removed, insertion %.1f ps, skew %.1f ps" $round \
    [dict size $claimed] [dict get $now insertion_ss] [dict get $now skew_ss]]
}

# upsize the latest branches
# A branch still late gets one size up on its highest buffer or clock gate
# that can take it. A bigger input loads the node above, so a size is given
# back unless the latest sink under that node comes sooner on the next
# timing.
set upsize_rounds 4
set upsizes {BUFx12 BUFx16f ICGx1 ICGx2}
# about what one size up gained on the routed tree (ps at SS and FF)
set upsize_gain {6.0 4.0}
set resized {}
set tried {}
for {set round 0} {$round < $upsize_rounds} {incr round} {
  set claimed {}
  set covered {}
  set upsized {}
  foreach leaf [late_leaves $spans $tree $late_limit] {
    foreach node [lreverse [branch $tree $leaf]] {
      if {![is_free $tree $node]} break
      if {[dict exists $tried $node]} continue
      set cell [dict get $tree cell $node]
      set master [get_property $cell ref_name]
      if {![regexp {^([^_]+)_(.*)$} $master -> size flavour] || ![dict exists $upsizes $size]} continue
      lassign [dict get $spans $node] low high members
      if {$low - [lindex $upsize_gain 0] < $late_limit - $skew_target} continue
      if {![shift_is_safe $members {*}[lmap gain $upsize_gain {expr {-$gain}}]]} continue
      claim $tree $node
      dict set tried $node 1
      if {![swap_master $cell [dict get $upsizes $size]_$flavour]} break
      set above [dict get $tree parent $node]
      dict set upsized $node [list $master $above [lindex [dict get $spans $above] 1]]
      break
    }
  }
  if {[dict size $upsized] == 0} break
  remeasure {}
  set back [dict keys [dict filter $upsized script {node entry} {
    lassign $entry master above high
    puts [format "upsize %d: %s, latest sink under %s %.1f to %.1f ps" $round $node $above $high \
      [lindex [dict get $spans $above] 1]]
    expr {[lindex [dict get $spans $above] 1] > $high - 0.5}
  }]]
  lappend back {*}[blamed_changes $tree $upsized $floors]
  foreach node [lsort -unique $back] {
    set master [lindex [dict get $upsized $node] 0]
    restore_master [dict get $tree cell $node] $master
    dict set given_back $node "upsize of $master"
    dict unset upsized $node
  }
  if {[llength $back] > 0} {
    remeasure {}
  }
  dict for {node entry} $upsized {
    dict lappend edits $node "[lindex $entry 0] to [get_property [dict get $tree cell $node] ref_name]"
  }
  set resized [dict merge $resized $upsized]
  set now [figures $sinks]
  puts [format "upsize %d: %d kept, %d given back, insertion %.1f ps, skew %.1f ps" $round \
    [dict size $upsized] [llength [lsort -unique $back]] [dict get $now insertion_ss] [dict get $now skew_ss]]
}

# delay the early leaves
# The window now ends at the latest sink. An early sink's branch gets one
# clock buffer ahead of the highest node whose whole subtree still ends
# inside the window with it. Where that step would cost a crossing path its
# hold, the leaf driver is made smaller instead, a step of a few ps, and
# given back unless its sinks come later on the next timing. A macro's leaf
# keeps its driver, since the wire to the pin on the macro's far edge makes
# that step several times longer.
set delay_rounds 4
set clock_buffer BUFx12_ASAP7_75t_$primary_vt
# what each step adds on the routed tree (ps at SS and FF)
set buffer_delay {27.0 16.0}
set slower_driver BUFx4
set slower_delay {9.0 4.0}
set inserted 0
set slowed {}
for {set round 0} {$round < $delay_rounds} {incr round} {
  set latest [dict get [figures $sinks] insertion_ss]
  set early {}
  dict for {node span} $spans {
    if {[dict exists $tree sinks $node] && [lindex $span 0] < $latest - $skew_target} {
      lappend early [list [lindex $span 0] $node]
    }
  }
  set claimed {}
  set covered {}
  set changed {}
  set changes {}
  foreach entry [lsort -real -index 0 $early] {
    set leaf [lindex $entry 1]
    set done 0
    foreach node [lreverse [branch $tree $leaf]] {
      if {![is_free $tree $node]} break
      if {[dict exists $given_back $node]} continue
      lassign [dict get $spans $node] low high members
      if {$high + [lindex $buffer_delay 0] > $latest} continue
      if {![shift_is_safe $members {*}$buffer_delay]} continue
      claim $tree $node
      set name clock_balance_${round}_[dict size $changes]
      set nets [insert_buffer_ahead [dict get $tree input $node] $name $clock_buffer]
      if {[llength $nets] > 0} {
        lappend changed {*}$nets
        dict set changes $node [list buffer $name $low]
      }
      set done 1
      break
    }
    if {$done || ![is_free $tree $leaf] || [dict exists $slowed $leaf] || [dict exists $given_back $leaf]} continue
    set cell [dict get $tree cell $leaf]
    set master [get_property $cell ref_name]
    lassign [dict get $spans $leaf] low high members
    set macros [lmap member $members {expr {[[[sta::sta_to_db_inst $member] getMaster] isBlock] ? $member : [continue]}}]
    if {![string match BUF* $master] || [llength $macros] > 0
        || $high + [lindex $slower_delay 0] > $latest || ![shift_is_safe $members {*}$slower_delay]} continue
    claim $tree $leaf
    if {[swap_master $cell ${slower_driver}_[regsub {^[^_]+_} $master {}]]} {
      dict set changes $leaf [list size $master $low]
    }
  }
  if {[dict size $changes] == 0} break
  remeasure $changed

  # A smaller driver whose sinks did not come later, and any change above a
  # path that now misses its floor, is given back.
  set back [dict keys [dict filter $changes script {node entry} {
    lassign $entry kind master low
    expr {$kind eq "size" && ([lindex [dict get $spans $node] 0] < $low + 0.5
      || [lindex [dict get $spans $node] 1] > $latest)}
  }]]
  lappend back {*}[blamed_changes $tree $changes $floors]
  for {set pass 0} {[llength $back] > 0 && $pass < 3} {incr pass} {
    set changed {}
    foreach node [lsort -unique $back] {
      lassign [dict get $changes $node] kind name
      if {$kind eq "size"} {
        restore_master [dict get $tree cell $node] $name
        dict set given_back $node "smaller driver than $name"
      } else {
        lappend changed {*}[remove_buffer_above [dict get $tree cell $name] [dict get $tree input $node]]
        dict set given_back $node "buffer $name ahead"
      }
      dict unset changes $node
    }
    remeasure $changed
    set back [blamed_changes $tree $changes $floors]
  }
  dict for {node entry} $changes {
    lassign $entry kind name low
    puts [format "delay %d: %s %s, earliest sink %.1f to %.1f ps" $round \
      [expr {$kind eq "size" ? "smaller driver on" : "buffer ahead of"}] $node $low [lindex [dict get $spans $node] 0]]
    if {$kind eq "size"} {
      dict set slowed $node 1
      dict lappend edits $node "$name to [get_property [dict get $tree cell $node] ref_name]"
    } else {
      dict lappend edits $node "buffer $name ahead"
      incr inserted
    }
  }
  set now [figures $sinks]
  puts [format "delay %d: %d changes kept, insertion %.1f ps, skew %.1f ps" $round [dict size $changes] \
    [dict get $now insertion_ss] [dict get $now skew_ss]]
}
set estimate [dict merge [figures $sinks] [slacks]]

# legalize the new and resized cells
# Every other cell is locked for the legalizer and gets its status back.
set block [ord::get_db_block]
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    dict set moving $name 1
  }
}
set statuses {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {![dict exists $moving [$inst getName]] && $status eq "PLACED"} {
    dict set statuses [$inst getName] $status
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# route again what changed
set touched [clear_changed_nets $pins_before 1]
puts "nets to route again: $touched"
global_route -end_incremental -allow_congestion -congestion_report_file $out/balance_congestion.rpt
set retries [detailed_route_retrying $out/balance_drc.rpt 6]

# saved ahead of extraction, which drops the router's patches
save_stage balance
extract_routed $out/balance.spef
set tree [clock_tree]
lassign [measure $tree] sinks spans
set after [dict merge [figures $sinks] [slacks]]

set file [open $out/balance.rpt w]
puts $file [format "%-18s %9s %9s %9s" figure before estimate after]
foreach {key label} {insertion_ss "insertion SS" mean_ss "mean SS" skew_ss "skew SS"
    insertion_ff "insertion FF" mean_ff "mean FF" skew_ff "skew FF"
    setup_ss "setup WNS SS" hold_ss "hold WNS SS" hold_ff "hold WNS FF"} {
  puts $file [format "%-18s %6.1f ps %6.1f ps %6.1f ps" $label \
    [dict get $before $key] [dict get $estimate $key] [dict get $after $key]]
}
puts $file ""
puts $file [format "%-22s %d" buffers_removed $removed]
puts $file [format "%-22s %d" buffers_added $inserted]
puts $file [format "%-22s %d" cells_upsized [dict size $resized]]
puts $file [format "%-22s %d" leaf_drivers_downsized [dict size $slowed]]
puts $file [format "%-22s %d" nets_rerouted $touched]
puts $file [format "%-22s %d" edits_given_back [dict size $given_back]]
puts $file [format "%-22s %d" edits_refused [llength $refused_edits]]
foreach retry $retries {
  puts $file [format "%-22s %s" route_retry $retry]
}

# each edit kept, with the earliest and latest sink below its node at SS
puts $file ""
puts $file [format "%-48s %-64s %15s %15s" node edit "before (ps)" "after (ps)"]
dict for {node edit} $edits {
  set times {}
  foreach table [list $spans_before $spans] {
    if {[dict exists $table $node]} {
      lappend times [format "%6.1f %6.1f" {*}[lrange [dict get $table $node] 0 1]]
    } else {
      lappend times [format "%13s" none]
    }
  }
  puts $file [format "%-48s %-64s %15s %15s" $node [join $edit ", "] {*}$times]
}
close_report $file $out/balance.rpt $given_back $started
