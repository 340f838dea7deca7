proc place_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

# the trunk halves each span in turn, so every tap lies at the same wire
# length from the root. Returns the tap nets from west to east.
proc build_trunk {input master x_low x_high y levels} {
  set nets [list $input]
  set spans [list [list $x_low $x_high]]
  for {set level 0} {$level <= $levels} {incr level} {
    set next_nets {}
    set next_spans {}
    foreach net $nets span $spans {
      lassign $span low high
      set middle [expr {($low + $high) / 2.0}]
      if {$level == 0} {
        lappend next_nets [place_clock_buffer clock_trunk_root $master $middle $y $net]
        lappend next_spans $span
        continue
      }
      set index [llength $next_nets]
      lappend next_nets [place_clock_buffer clock_trunk_${level}_$index $master [expr {($low + $middle) / 2.0}] $y $net]
      lappend next_spans [list $low $middle]
      incr index
      lappend next_nets [place_clock_buffer clock_trunk_${level}_$index $master [expr {($middle + $high) / 2.0}] $y $net]
      lappend next_spans [list $middle $high]
    }
    set nets $next_nets
    set spans $next_spans
  }
  return $nets
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc tap_of {x x_low x_high taps} {
  set index [expr {int(($x - $x_low) * $taps / ($x_high - $x_low))}]
  return [expr {max(0, min($taps - 1, $index))}]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# walks a sink's clock net up to its clock gate or its tap's register root
proc clock_branch {net gate_taps} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set name [$driver getName]
    if {[dict exists $gate_taps $name]} {
      return [list gated [dict get $gate_taps $name] $name]
    }
    if {[regexp {^clock_tap_registers_(\d+)$} $name -> tap]} {
      return [list free $tap]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return {other {} {}}
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
