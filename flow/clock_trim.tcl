# flavour trim of the clk_core tree on the routed wires
# This stage reads a routed database with its extracted wires and changes
# only the threshold flavour of tree cells, in place, so that no wire changes
# and the timing it judges is the routed one. pvm_l8 runs it after its
# balance stage, whose edits are judged on estimated wires and move the
# latest sinks by a few ps once routed; pvm runs it straight after routing.
# A leaf with sinks past the window takes the faster flavour (LVT to SLVT,
# about 4 ps at SS), on the lowest node of its branch whose paths allow it,
# and a leaf driver with sinks before the window the slower one (LVT to RVT,
# about 9 ps), until the skew and the insertion at SS are inside their
# targets. Every shift is held to the balance stage's guards, and a swap
# whose sinks did not move, or that a path under its floor blames, is given
# back.
set started [clock seconds]
source flow/load.tcl
source flow/routed.tcl
load_design $trim_from

set_routing_layers -signal $signal_layers -clock $clock_layers
# each corner reads the file, as in the balance stage
foreach corner [dict keys $corners] {
  read_spef -corner $corner $out/$trim_from.spef
}

source flow/clock_procs.tcl

# skew and insertion at SS that the trim stops at (ps), 4 ps inside the
# plan's 40 ps and 300 ps
set trim_target 36.0
set trim_insertion_target 296.0
# what one flavour step moves a subtree on the routed tree (ps at SS and FF),
# a little over the steps seen, since the guards take them as the shift
set faster_step {5.0 3.0}
set slower_step {9.0 5.0}
set faster_flavour {R L L SL}
set slower_flavour {SL L L R}
# the balance stage's guards and floors
set setup_guard 10.0
set hold_guard 5.0
set trim_rounds 6

proc flavour_of {master table} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt] || ![dict exists $table $vt]} {
    return ""
  }
  set next $stem[dict get $table $vt]
  if {[get_lib_cells -quiet */$next] eq ""} {
    return ""
  }
  return $next
}

set tree [clock_tree]
lassign [measure $tree] sinks spans
set spans_before $spans
set before [dict merge [figures $sinks] [slacks]]
set floors {}
foreach {key guard} [list setup_ss $setup_guard hold_ss $hold_guard hold_ff $hold_guard] {
  dict set floors $key [expr {min($guard, [dict get $before $key])}]
}
puts [format "clk_core at SS: %d sinks, insertion %.1f ps, skew %.1f ps" [dict size $sinks] \
  [dict get $before insertion_ss] [dict get $before skew_ss]]

set edits {}
set given_back {}
set trimmed {}
for {set round 0} {$round < $trim_rounds} {incr round} {
  set now [figures $sinks]
  set latest [dict get $now insertion_ss]
  set earliest [expr {$latest - [dict get $now skew_ss]}]
  if {[dict get $now skew_ss] <= $trim_target && $latest <= $trim_insertion_target} break
  set claimed {}
  set covered {}
  set changes {}

  # late leaves: the lowest node of the branch that may take a faster flavour
  # without moving any of its sinks before the earliest one
  set late_limit [expr {min($earliest + $trim_target, $trim_insertion_target)}]
  foreach leaf [late_leaves $spans $tree $late_limit] {
    foreach node [branch $tree $leaf] {
      if {![is_free $tree $node]} break
      if {[dict exists $trimmed $node]} continue
      set cell [dict get $tree cell $node]
      set master [get_property $cell ref_name]
      set faster [flavour_of $master $faster_flavour]
      if {$faster eq ""} continue
      lassign [dict get $spans $node] low high members
      if {$low - [lindex $faster_step 0] < $earliest} continue
      if {![shift_is_safe $members {*}[lmap step $faster_step {expr {-$step}}]]} continue
      claim $tree $node
      if {[swap_master $cell $faster]} {
        dict set changes $node [list faster $master $low $high]
      }
      break
    }
  }

  # early leaves: the leaf driver takes a slower flavour where its sinks stay
  # inside the window, whose end comes a step sooner once a late leaf moved
  set bound $latest
  if {[dict size $changes] > 0} {
    set bound [expr {$latest - [lindex $faster_step 0]}]
  }
  dict for {node span} $spans {
    lassign $span low high members
    if {![dict exists $tree sinks $node] || $low >= $latest - $trim_target} continue
    if {![is_free $tree $node] || [dict exists $trimmed $node]} continue
    set cell [dict get $tree cell $node]
    set master [get_property $cell ref_name]
    set slower [flavour_of $master $slower_flavour]
    if {$slower eq "" || ![string match BUF* $master]} continue
    if {$high + [lindex $slower_step 0] > $bound} continue
    if {![shift_is_safe $members {*}$slower_step]} continue
    claim $tree $node
    if {[swap_master $cell $slower]} {
      dict set changes $node [list slower $master $low $high]
    }
  }
  if {[dict size $changes] == 0} break
  remeasure {}

  # a swap whose sinks did not move its way, or that ends past the latest
  # sink, and any swap above a path that now misses its floor, is given back
  set back [dict keys [dict filter $changes script {node entry} {
    lassign $entry kind master low high
    lassign [dict get $spans $node] low_now high_now
    expr {$kind eq "faster" ? $high_now > $high - 0.5 : ($low_now < $low + 0.5 || $high_now > $bound)}
  }]]
  lappend back {*}[blamed_changes $tree $changes $floors]
  for {set pass 0} {[llength $back] > 0 && $pass < 3} {incr pass} {
    foreach node [lsort -unique $back] {
      lassign [dict get $changes $node] kind master
      restore_master [dict get $tree cell $node] $master
      dict set given_back $node "$kind flavour than $master"
      dict set trimmed $node 1
      dict unset changes $node
    }
    remeasure {}
    set back [blamed_changes $tree $changes $floors]
  }
  dict for {node entry} $changes {
    lassign $entry kind master
    dict set trimmed $node 1
    dict lappend edits $node "$master to [get_property [dict get $tree cell $node] ref_name]"
  }
  set now [figures $sinks]
  puts [format "trim %d: %d swaps kept, insertion %.1f ps, skew %.1f ps" $round [dict size $changes] \
    [dict get $now insertion_ss] [dict get $now skew_ss]]
}
set after [dict merge [figures $sinks] [slacks]]

# Flavours share a footprint, so the wires and their extraction stand.
save_stage trim
file copy -force $out/$trim_from.spef $out/trim.spef

set file [open $out/trim.rpt w]
puts $file [format "%-18s %9s %9s" figure before after]
foreach {key label} {insertion_ss "insertion SS" mean_ss "mean SS" skew_ss "skew SS"
    insertion_ff "insertion FF" mean_ff "mean FF" skew_ff "skew FF"
    setup_ss "setup WNS SS" hold_ss "hold WNS SS" hold_ff "hold WNS FF"} {
  puts $file [format "%-18s %6.1f ps %6.1f ps" $label [dict get $before $key] [dict get $after $key]]
}
puts $file ""
puts $file [format "%-22s %.1f ps" skew_target_ss $trim_target]
puts $file [format "%-22s %.1f ps" insertion_target_ss $trim_insertion_target]
puts $file [format "%-22s %d" flavours_changed [dict size $edits]]
puts $file [format "%-22s %d" swaps_given_back [dict size $given_back]]
puts $file [format "%-22s %d" swaps_refused [llength $refused_edits]]

# each swap kept, with the earliest and latest sink below its node at SS
puts $file ""
puts $file [format "%-48s %-44s %15s %15s" node swap "before (ps)" "after (ps)"]
dict for {node edit} $edits {
  puts $file [format "%-48s %-44s %6.1f %6.1f   %6.1f %6.1f" $node [join $edit ", "] \
    {*}[lrange [dict get $spans_before $node] 0 1] {*}[lrange [dict get $spans $node] 0 1]]
}
close_report $file $out/trim.rpt $given_back $started
