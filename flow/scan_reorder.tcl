# chain loads reached from a net through buffers, each with the pin or port
# on that net that leads to it
proc scan_loads {net buffers_name} {
  upvar $buffers_name buffers
  set loads {}
  set pending [list $net ""]
  while {[llength $pending] > 0} {
    lassign $pending net attach
    set pending [lrange $pending 2 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads $bterm [expr {$attach eq "" ? $bterm : $attach}]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend loads $inst [expr {$attach eq "" ? $iterm : $attach}]
      } elseif {[string match BUF* [[$inst getMaster] getName]] && $pin eq "A"} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output [expr {$attach eq "" ? $iterm : $attach}]
        }
      }
    }
  }
  return $loads
}

# the pin that the chain's last flop must drive to reach a scan output: the
# input of the furthest buffer toward the flop that serves the port alone.
# Repair can buffer a flop's output for the port and for logic at once, and
# moving such a buffer would hand the logic another flop's value.
proc scan_out_feed {bterm} {
  set feed $bterm
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
    set feed [$driver findITerm A]
    set net [$feed getNet]
  }
  return $feed
}

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# an open path through the flops of one leaf, from the point given, built
# nearest first and then shortened by reversing runs
proc leaf_order {flops start} {
  set order {}
  set here $start
  while {[llength $flops] > 0} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set length [manhattan $here [[lindex $flops $index] getLocation]]
      if {$best_distance eq "" || $length < $best_distance} {
        set best $index
        set best_distance $length
      }
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set here [$flop getLocation]
    set flops [lreplace $flops $best $best]
  }

  set points [lmap flop $order {$flop getLocation}]
  set count [llength $points]
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 0} {$first < $count - 1} {incr first} {
      set before [expr {$first == 0 ? $start : [lindex $points [expr {$first - 1}]]}]
      for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
        set old [manhattan $before [lindex $points $first]]
        set new [manhattan $before [lindex $points $last]]
        if {$last < $count - 1} {
          set after [lindex $points [expr {$last + 1}]]
          set old [expr {$old + [manhattan [lindex $points $last] $after]}]
          set new [expr {$new + [manhattan [lindex $points $first] $after]}]
        }
        if {$new < $old} {
          set points [lreplace $points $first $last {*}[lreverse [lrange $points $first $last]]]
          set order [lreplace $order $first $last {*}[lreverse [lrange $order $first $last]]]
          set improved 1
        }
      }
    }
  }
  return $order
}

# Each chain keeps its flops, ports and clock domain, and is stitched again so
# that consecutive flops share a clock leaf. A hop between two leaves sees
# their skew, and repair then pads it with hold buffers.
proc reorder_scan_chains {} {
  set block [ord::get_db_block]
  set buffers {}
  dict for {clock chains} $::scan_chains {
    foreach chain $chains {
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set flops {}
      set head ""
      set tail ""
      while {1} {
        set loads [scan_loads $net buffers]
        if {[llength $loads] != 2} {
          error "scan chain $chain: [expr {[llength $loads] / 2}] loads on [$net getName] after [llength $flops] flops"
        }
        lassign $loads load attach
        if {[string match scan_out* [$load getName]]} {
          set tail [scan_out_feed $load]
          break
        }
        if {$head eq ""} {
          set head [[$load findITerm SI] getNet]
        }
        lappend flops $load
        set net [[$load findITerm QN] getNet]
      }

      # leaves in the order that the chain reaches them, by mean position
      set leaves {}
      set positions {}
      set same_before 0
      set previous ""
      set index 0
      foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        dict lappend leaves $leaf $flop
        dict lappend positions $leaf $index
        if {$leaf eq $previous} {
          incr same_before
        }
        set previous $leaf
        incr index
      }
      set ranked {}
      dict for {leaf indices} $positions {
        lappend ranked [list [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}] $leaf]
      }

      # the next leaf is the nearest of the few that the chain reaches next
      set pending [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
      set order {}
      set here [[lindex $flops 0] getLocation]
      while {[llength $pending] > 0} {
        set best 0
        set best_distance ""
        for {set index 0} {$index < min($::scan_reorder_window, [llength $pending])} {incr index} {
          foreach flop [dict get $leaves [lindex $pending $index]] {
            set length [manhattan $here [$flop getLocation]]
            if {$best_distance eq "" || $length < $best_distance} {
              set best $index
              set best_distance $length
            }
          }
        }
        set run [leaf_order [dict get $leaves [lindex $pending $best]] $here]
        set pending [lreplace $pending $best $best]
        lappend order {*}$run
        set here [[lindex $run end] getLocation]
      }

      # a synchronizer's first stage may not end a chain
      set last [llength $order]
      while {[string match *stage1* [[lindex $order [expr {$last - 1}]] getName]]} {
        incr last -1
      }
      if {$last < [llength $order]} {
        set moved [lindex $order [expr {$last - 1}]]
        set order [linsert [lreplace $order [expr {$last - 1}] [expr {$last - 1}]] end $moved]
      }

      # stitch again
      set previous $head
      foreach flop $order {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$flop findITerm QN] getNet]
      }
      $tail disconnect
      $tail connect $previous

      set same_after 0
      for {set index 1} {$index < [llength $order]} {incr index} {
        if {[[[lindex $order $index] findITerm CLK] getNet] eq [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]} {
          incr same_after
        }
      }
      puts "scan reorder: chain $chain on $clock, [llength $order] flops on [dict size $leaves] leaves,\
        $same_before hops within a leaf before, $same_after after"
    }
  }

  # buffers that fed only scan inputs are left without a load
  set names [lsort -unique [lmap buffer $buffers {$buffer getName}]]
  set removed 0
  while {[llength $names] > 0} {
    set upstream {}
    foreach name $names {
      set buffer [$block findInst $name]
      if {$buffer eq "NULL"} {
        continue
      }
      set output [[$buffer findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      set input [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      if {$input eq "NULL"} {
        continue
      }
      foreach iterm [$input getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isOutputSignal]} {
          lappend upstream [[$iterm getInst] getName]
        }
      }
    }
    set names [lsort -unique $upstream]
  }
  puts "scan reorder: $removed buffers without a load removed"
}
