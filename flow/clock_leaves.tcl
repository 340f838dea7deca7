# procedures of the clock tree stage that read and edit the built tree

proc leaf_means {corner} {
  estimate_parasitics -placement
  set by_net {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend by_net [$net getName] [expr {1e12 * [dict get $corners $corner]}]
  }
  set means {}
  dict for {name times} $by_net {
    dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# late register leaves give their sinks to a nearby earlier leaf of the same
# branch (the same clock gate, or none), and an emptied leaf is taken out
proc clock_domain {net} {
  # the clock gate above a net, or "root"
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { return root }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL" || $input eq ""} { return [$inst getName] }
    set net [$input getNet]
    if {$net eq "NULL"} { return root }
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc remove_empty_branch {net} {
  # takes out buffers whose output net has no load left, walking up
  set removed 0
  while {1} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads > 0} break
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$above eq "NULL"} break
    set net $above
  }
  return $removed
}

proc rehang_late_sinks {means window reach} {
  set block [ord::get_db_block]
  set median [quantile [dict values $means] 0.5]
  set late_limit [expr {$median + $window}]
  set early_limit [expr {$median + $window / 2.0}]
  # candidate leaves: early enough, with their domain and driver location
  set candidates {}
  set late {}
  dict for {name mean} $means {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set domain [clock_domain $net]
    lassign [[$driver getInst] getLocation] x y
    if {$mean > $late_limit} {
      lappend late [list $name $domain $mean]
    } elseif {![string match clknet_macro_* $name]} {
      dict lappend candidates $domain [list $name $x $y $mean]
    }
  }
  set moved 0
  set removed 0
  set reach_dbu [expr {$reach * [$block getDbUnitsPerMicron]}]
  foreach entry $late {
    lassign $entry name domain late_mean
    if {![dict exists $candidates $domain]} continue
    set net [$block findNet $name]
    set left 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match clkload* [[$iterm getInst] getName]]} continue
      if {[$master isBlock] || ![regexp {^(DFF|SDF)} [$master getName]]} { incr left; continue }
      lassign [$iterm getAvgXY] found x y
      set best ""
      foreach candidate [dict get $candidates $domain] {
        lassign $candidate cname cx cy cmean
        if {$cmean > $late_mean - $window / 2.0} continue
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance <= $reach_dbu && ($best eq "" || $distance < $best_distance)} {
          set best $cname
          set best_distance $distance
        }
      }
      if {$best eq ""} { incr left; continue }
      $iterm disconnect
      $iterm connect [$block findNet $best]
      incr moved
    }
    if {$left == 0} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match clkload* [[$iterm getInst] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      incr removed [remove_empty_branch $net]
    }
  }
  puts [format "late leaves: median %.1f ps, %d leaves after %.1f ps, %d sinks moved, %d buffers removed" \
    $median [llength $late] $late_limit $moved $removed]
}
