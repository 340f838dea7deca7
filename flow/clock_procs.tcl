# Procedures of the clock leaf balance stage and the flavour trim after it:
# the clk_core tree as a dict, arrivals at the project's clock check measure,
# guarded shifts of a subtree's clock, and edits that report a refusal.

# the clk_core tree from the port down: each buffer and clock gate by name,
# with its cell, its clock input, the node above it, the nodes below it and
# the sinks that it drives
proc clock_tree {} {
  set cells {}
  set parents {}
  set children {}
  set inputs {}
  set order {}
  set sinks {}
  set queue [list [get_nets clk_core] ""]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net above]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        dict set cells $name $cell
        dict set parents $name $above
        dict set inputs $name $pin
        dict lappend children $above $name
        lappend order $name
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] $name
      } elseif {![string match *INV* $master]} {
        # inverters with a free output are the tree builder's dummy loads
        dict lappend sinks $above $pin
      }
    }
  }
  return [dict create cell $cells parent $parents children $children input $inputs order $order sinks $sinks]
}

# the mean of the early and late clk_core arrival at a pin (ps), {ss ff},
# the measure of the project's clock check
proc arrival {pin} {
  set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core]
  return [list [expr {1e12 * [dict get $times ss]}] [expr {1e12 * [dict get $times ff]}]]
}

# arrival of every sink, and for each node the span of its subtree at SS,
# the cells that it clocks (registers, macros and clock gates) and the
# arrival at its input
proc measure {tree} {
  sta::worst_slack_cmd max
  set sinks {}
  set spans {}
  foreach node [lreverse [dict get $tree order]] {
    set low 1e9
    set high -1e9
    set members {}
    set cell [dict get $tree cell $node]
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend members $cell
    }
    if {[dict exists $tree sinks $node]} {
      foreach pin [dict get $tree sinks $node] {
        set times [arrival $pin]
        dict set sinks [get_full_name $pin] $times
        set low [expr {min($low, [lindex $times 0])}]
        set high [expr {max($high, [lindex $times 0])}]
        lappend members [get_cells -of_objects $pin]
      }
    }
    if {[dict exists $tree children $node]} {
      foreach child [dict get $tree children $node] {
        lassign [dict get $spans $child] child_low child_high child_members
        set low [expr {min($low, $child_low)}]
        set high [expr {max($high, $child_high)}]
        lappend members {*}$child_members
      }
    }
    dict set spans $node [list $low $high $members [arrival [dict get $tree input $node]]]
  }
  return [list $sinks $spans]
}

proc figures {sinks} {
  set result {}
  foreach corner {ss ff} index {0 1} {
    set times [lmap {pin pair} $sinks {lindex $pair $index}]
    set latest [tcl::mathfunc::max {*}$times]
    dict set result insertion_$corner $latest
    dict set result mean_$corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set result skew_$corner [expr {$latest - [tcl::mathfunc::min {*}$times]}]
  }
  return $result
}

proc slacks {} {
  return [list setup_ss [worst_slack max ss] hold_ss [worst_slack min ss] hold_ff [worst_slack min ff]]
}

# Moving a subtree's clock by a shift (ps at SS and FF, positive for later)
# moves only the paths that cross its boundary. The shift is safe when every
# such path that it makes worse keeps the guard. Pin slacks pick out the
# cells worth a path search.
proc shift_is_safe {members shift_ss shift_ff} {
  global setup_guard hold_guard
  set inside {}
  foreach cell $members {
    dict set inside [get_full_name $cell] 1
  }
  set reach [expr {abs($shift_ss)}]
  set captures {}
  set launches {}
  foreach cell $members {
    foreach pin [get_pins -of_objects $cell] {
      set output [expr {[get_property $pin direction] eq "output"}]
      if {!$output && [sta::is_clock $pin]} continue
      # a later clock costs setup on the way out and hold on the way in
      set kind [expr {$output == ($shift_ss > 0) ? "max" : "min"}]
      set guard [expr {$kind eq "max" ? $setup_guard : $hold_guard}]
      set slack [get_property $pin slack_$kind]
      if {$slack eq "" || $slack >= $reach + $guard} continue
      if {$output} {
        dict set launches [get_full_name $cell] [list $cell $kind]
      } else {
        dict lappend captures $kind $pin
      }
    }
  }

  foreach {corner shift} [list ss $shift_ss ff $shift_ff] {
    set reach [expr {abs($shift)}]
    dict for {kind pins} $captures {
      if {$kind eq "max" && $corner eq "ff"} continue
      set guard [expr {$kind eq "max" ? $setup_guard : $hold_guard}]
      foreach path [find_timing_paths -to $pins -path_delay $kind -corner $corner \
          -slack_max [expr {$reach + $guard}] -group_path_count 1000 -endpoint_path_count 10] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port] || ![dict exists $inside [get_full_name [get_cells -of_objects $start]]]} {
          return 0
        }
      }
    }
    dict for {name launch} $launches {
      lassign $launch cell kind
      if {$kind eq "max" && $corner eq "ff"} continue
      set guard [expr {$kind eq "max" ? $setup_guard : $hold_guard}]
      foreach path [find_timing_paths -from $cell -path_delay $kind -corner $corner \
          -slack_max [expr {$reach + $guard}] -group_path_count 1000 -endpoint_path_count 10] {
        set end [get_property $path endpoint]
        if {[get_property $end is_port] || ![dict exists $inside [get_full_name [get_cells -of_objects $end]]]} {
          return 0
        }
      }
    }
  }
  return 1
}

# nodes from a sink's driver up to the port, the trunk left out
proc branch {tree node} {
  set chain {}
  while {$node ne ""} {
    if {![string match clock_trunk_* $node]} {
      lappend chain $node
    }
    set node [dict get $tree parent $node]
  }
  return $chain
}

# a node may change in a round unless a node above or below it already has,
# which also keeps removed cells out of the later searches
proc is_free {tree node} {
  upvar claimed claimed covered covered
  if {[dict exists $covered $node]} {
    return 0
  }
  for {set above $node} {$above ne ""} {set above [dict get $tree parent $above]} {
    if {[dict exists $claimed $above]} {
      return 0
    }
  }
  return 1
}

proc claim {tree node} {
  upvar claimed claimed covered covered
  dict set claimed $node 1
  for {set above $node} {$above ne ""} {set above [dict get $tree parent $above]} {
    dict set covered $above 1
  }
}

# An edit that the library or the database refuses is reported and counted,
# and the step goes on without it. replace_cell refuses a master whose ports
# differ, and says nothing.
set refused_edits {}
proc refuse {edit} {
  puts "refused: $edit"
  lappend ::refused_edits $edit
}

proc swap_master {cell master} {
  if {[replace_cell $cell $master]} {
    return 1
  }
  refuse "[get_full_name $cell] [get_property $cell ref_name] to $master"
  return 0
}

proc restore_master {cell master} {
  if {![replace_cell $cell $master]} {
    error "[get_full_name $cell] does not take its own master $master back"
  }
}

# Edits go through the database, since the resizer stops on the parasitics
# estimator's state (EST-0104) once any master has been swapped. Each
# returns the nets whose wires are then estimated, none if refused.
proc insert_buffer_ahead {pin name master} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  set parent [$iterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    refuse "buffer $name ahead of [get_full_name $pin]"
    return {}
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $net setNonDefaultRule [$parent getNonDefaultRule]
  [$inst findITerm A] connect $parent
  $iterm disconnect
  $iterm connect $net
  [$inst findITerm Y] connect $net
  $inst setLocation {*}[[$iterm getInst] getLocation]
  $inst setPlacementStatus PLACED
  return [list [get_nets -of_objects $pin] [get_nets -of_objects [get_pins $name/A]]]
}

proc remove_buffer_above {cell pin} {
  set buffer [sta::sta_to_db_inst $cell]
  set iterm [sta::sta_to_db_pin $pin]
  set feed [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  $iterm disconnect
  [$buffer findITerm A] disconnect
  $iterm connect $feed
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return [list [get_nets -of_objects $pin]]
}

proc estimate_nets {nets} {
  foreach net $nets {
    est::estimate_parasitic_net $net
  }
  sta::delays_invalid
}

# the tree again after edits, with the changed nets estimated
proc remeasure {changed} {
  upvar tree tree sinks sinks spans spans
  estimate_nets $changed
  set tree [clock_tree]
  lassign [measure $tree] sinks spans
}

# the changed nodes above either clock pin of a path that now misses its
# floor
proc blamed_changes {tree changes floors} {
  set blamed {}
  foreach {kind corner key} {max ss setup_ss min ss hold_ss min ff hold_ff} {
    foreach path [find_timing_paths -path_delay $kind -corner $corner -slack_max [dict get $floors $key] \
        -group_path_count 200 -endpoint_path_count 1] {
      set pins {}
      set capture [get_property $path endpoint_clock_pin]
      if {$capture ni {"" NULL}} {
        lappend pins $capture
      }
      set start [get_property $path startpoint]
      if {![get_property $start is_port]} {
        foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
          if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
            lappend pins $pin
          }
        }
      }
      foreach pin $pins {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} continue
        for {set node [get_full_name [get_cells -of_objects $driver]]} {[dict exists $tree parent $node]} \
            {set node [dict get $tree parent $node]} {
          if {[dict exists $changes $node]} {
            dict set blamed $node 1
          }
        }
      }
    }
  }
  return [dict keys $blamed]
}

# leaf drivers with a sink later than the limit, latest first
proc late_leaves {spans tree limit} {
  set late {}
  dict for {node span} $spans {
    if {[dict exists $tree sinks $node] && [lindex $span 1] > $limit} {
      lappend late [list [lindex $span 1] $node]
    }
  }
  return [lmap entry [lsort -real -decreasing -index 0 $late] {lindex $entry 1}]
}

# the end of a stage's report: the edits given back and refused, and the run
# time; the report is then closed and printed
proc close_report {file path given_back started} {
  dict for {node edit} $given_back {
    puts $file [format "%-48s given back: %s" $node $edit]
  }
  foreach edit $::refused_edits {
    puts $file [format "%-48s refused" $edit]
  }
  puts $file [format "%-22s %.1f min" run_time [expr {([clock seconds] - $started) / 60.0}]]
  close $file
  puts [exec cat $path]
}
