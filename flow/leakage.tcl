# leakage recovery on the routed database
# Cells move toward RVT by setup slack at SS on the extracted wires: SLVT to
# LVT and LVT to RVT, one step a round, from the cells with the most slack
# down. Cells of the same footprint swap in place, so no wire changes. Clock
# tree cells and clock gates keep their flavour, since the tree was balanced
# with them. A slower cell only adds to hold slack, so hold is not rechecked
# here; setup is held at its level before recovery, or at the margin if that
# is lower. A round whose swaps break that floor gives back the swapped cells
# on the worst path, one path at a time.
#
# A routed database that starts under the setup margin first takes faster
# flavours on its failing paths (RVT to LVT, LVT to SLVT, in place), a round
# at a time, each swap kept only where hold keeps its floor. The ECO's last
# detailed route changes the wires of the nets it touched, so its own
# estimate of setup (+11.5 ps on one build) came out at -0.9 ps once
# extracted, and only a change that moves no wire can close that.
#
# Extraction drops the router's patches from the database in memory, so the
# choice is made in one session (LEAKAGE_STEP=choose), which writes the swaps
# to leakage_swaps.txt, and applied to a fresh copy of the routed database in
# a second (LEAKAGE_STEP=apply).
source flow/load.tcl
source flow/extract.tcl
load_design eco

set step $::env(LEAKAGE_STEP)
set swaps_file $out/leakage_swaps.txt
set flavour_up {SL L L R}

proc by_flavour {} {
  # cell count per flavour, standard cells only (scripts/vt_leakage.py adds
  # each flavour's leakage from Liberty)
  set rows {}
  foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} continue
    dict incr rows [dict get $::vt_names $vt]
  }
  return $rows
}

proc write_flavours {file label rows} {
  set total [tcl::mathop::+ {*}[dict values $rows]]
  foreach flavour {LVT RVT SLVT} {
    set count [getdef $rows $flavour]
    puts $file [format "%-7s %-5s %6d %5.1f%%" $label $flavour $count [expr {100.0 * $count / $total}]]
  }
}

proc worst {kind corner} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}

proc worst_hold {} {
  return [expr {min([worst min ss], [worst min ff])}]
}

proc getdef {values key {default 0}} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : $default}]
}

proc next_master {name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem vt]} { return "" }
  if {![dict exists $::flavour_up $vt]} { return "" }
  set next $stem[dict get $::flavour_up $vt]
  if {[get_lib_cells -quiet */$next] eq ""} { return "" }
  return $next
}

set flavour_down {R L L SL}
proc faster_master {name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem vt]} { return "" }
  if {![dict exists $::flavour_down $vt]} { return "" }
  set next $stem[dict get $::flavour_down $vt]
  if {[get_lib_cells -quiet */$next] eq ""} { return "" }
  return $next
}

if {$step eq "apply"} {
  set file [open $swaps_file]
  set count 0
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    lassign $line name master
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "leakage: no instance $name in the routed database"
    }
    set new [[ord::get_db] findMaster $master]
    if {$new eq "NULL"} {
      error "leakage: no master $master"
    }
    $inst swapMaster $new
    incr count
  }
  close $file
  puts "leakage: $count cells swapped"
  save_stage leakage
  exit
}
if {$step ne "choose"} {
  error "leakage: LEAKAGE_STEP is choose or apply, not $step"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
extract_routed $out/leakage.spef

set report [open $out/leakage.rpt w]
set setup_before [worst max ss]
set hold_before [worst_hold]
# the tolerance takes no floor below zero that was not there before
proc floor_of {before margin} {
  return [expr {min($before, max(0.0, min($before, $margin) - $::leakage_tolerance))}]
}
puts $report [format "%-22s %.1f ps" setup_ss_before $setup_before]
puts $report [format "%-22s %.1f ps" hold_before $hold_before]

# faster flavours on the paths under the margin
# Each round takes the data cells and launching flops of the failing paths
# one step faster, a cell at a time. A cell whose swap takes hold under its
# floor is swapped back and not tried again, since a faster cell on a setup
# path can also sit on a short path (one swap did so on clone-G and ended
# the step there when the round was judged whole).
set hold_floor [floor_of $hold_before $eco_hold_margin]
set sped {}
set refused {}
for {set round 0} {$round < $leakage_speedup_rounds && [worst max ss] < $leakage_setup_margin} {incr round} {
  set candidates_round {}
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count $leakage_paths \
      -sort_by_slack -slack_max $leakage_setup_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master] || [dict exists $candidates_round $name] || [dict exists $refused $name]} continue
      if {[faster_master $master] eq ""} continue
      dict set candidates_round $name $cell
    }
  }
  set swapped_round 0
  set refused_round 0
  dict for {name cell} $candidates_round {
    set master [get_property $cell ref_name]
    replace_cell $cell [faster_master $master]
    if {[worst_hold] < $hold_floor} {
      replace_cell $cell $master
      dict set refused $name 1
      incr refused_round
      continue
    }
    dict set sped [[sta::sta_to_db_inst $cell] getName] $cell
    incr swapped_round
  }
  puts $report [format "speed-up %d: %5d swapped faster, %d refused for hold, setup %.1f ps, hold %.1f ps" \
    $round $swapped_round $refused_round [worst max ss] [worst_hold]]
  flush $report
  if {$swapped_round > 0} continue

  # later capture clocks
  # With no data cell left to swap, the clock leaf that captures a failing
  # path takes the next slower flavour, which delays its registers' clock by
  # a few ps. The swap stays only where worst setup improves and hold keeps
  # its floor. On clone-G the one failing path ran through 24 SLVT cells,
  # and its launching flop was refused for hold.
  set skewed_round 0
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count $leakage_paths \
      -endpoint_path_count 1 -sort_by_slack -slack_max $leakage_setup_margin] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} continue
    set clock_pin ""
    foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
      if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} { set clock_pin $pin }
    }
    if {$clock_pin eq ""} continue
    set leaf ""
    foreach pin [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
      set leaf [get_cells -of_objects $pin]
    }
    if {$leaf eq ""} continue
    set name [get_full_name $leaf]
    set master [get_property $leaf ref_name]
    if {[dict exists $refused $name] || ![string match BUF* $master] || [next_master $master] eq ""} continue
    set setup_now [worst max ss]
    replace_cell $leaf [next_master $master]
    if {[worst max ss] <= $setup_now || [worst_hold] < $hold_floor} {
      replace_cell $leaf $master
      dict set refused $name 1
      continue
    }
    dict set sped [[sta::sta_to_db_inst $leaf] getName] $leaf
    incr skewed_round
  }
  puts $report [format "speed-up %d: %5d capture leaves slower, setup %.1f ps, hold %.1f ps" \
    $round $skewed_round [worst max ss] [worst_hold]]
  flush $report
  if {$skewed_round == 0} break
}
set setup_before [worst max ss]
set setup_floor [floor_of $setup_before $leakage_setup_margin]
puts $report [format "%-22s %.1f ps" setup_ss_sped_up $setup_before]
puts $report [format "%-22s %d" cells_sped_up [dict size $sped]]
puts $report [format "%-22s %.1f ps" setup_floor $setup_floor]
puts $report [format "%-22s %.1f ps" hold_floor $hold_floor]
puts $report [format "%-22s %d" slew_violations_before [sta::max_slew_violation_count]]
write_flavours $report before [by_flavour]

# candidates: data cells and flops, not on the clock network
set candidates {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[next_master $master] eq "" || [string match ICG* $master]} continue
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] == 0} continue
  set clock 0
  foreach pin $outputs {
    if {[sta::is_clock $pin]} { set clock 1 }
  }
  if {!$clock} {
    lappend candidates $cell
  }
}
puts $report [format "%-22s %d" candidates [llength $candidates]]

# the worst setup slack through any pin of the cell, clock pins aside
proc cell_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc cell_slew {cell} {
  set worst 0.0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# gives back this round's swaps on the worst paths of one kind until that
# kind is at its floor; returns the number given back
proc give_back {kind floor} {
  upvar back back
  set count 0
  while {1} {
    set failing {}
    foreach corner [expr {$kind eq "max" ? "ss" : [dict keys $::corners]}] {
      foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count $::leakage_paths -sort_by_slack] {
        if {[get_property $path slack] < $floor} { lappend failing $path }
      }
    }
    if {[llength $failing] == 0} { return $count }
    set found 0
    foreach path $failing {
      # the cells on the path, those that load its nets, and the flops on
      # the leaves that clock it, whose input capacitance changed with their
      # flavour
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
          lappend cells $cell
          # a swapped flop's clock pin loads the leaf that clocks the path
          foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![sta::is_clock $clock_pin]} continue
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"] {
              lappend cells [get_cells -of_objects $load]
            }
          }
        }
        if {[get_property $pin direction] eq "output" && ![catch {get_nets -of_objects $pin} net] && $net ne ""} {
          foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend cells [get_cells -of_objects $load]
          }
        }
      }
      foreach cell $cells {
        if {[dict exists $back $cell]} {
          replace_cell $cell [dict get $back $cell]
          dict unset back $cell
          incr count
          set found 1
        }
      }
    }
    if {!$found} {
      # the failing paths moved through something other than their own
      # cells, their loads and their clock leaves: the rest of the round is
      # taken back and put again in halves, keeping each half that holds
      set path [lindex $failing 0]
      puts [format "leakage: %s slack %.2f ps under %.2f ps from %s to %s, away from this round's cells, round bisected" \
        $kind [get_property $path slack] $floor [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
      set chunks [list [dict keys $back]]
      dict for {cell master} $back {
        replace_cell $cell $master
      }
      while {[llength $chunks] > 0} {
        set chunk [lindex $chunks end]
        set chunks [lrange $chunks 0 end-1]
        foreach cell $chunk {
          replace_cell $cell [next_master [dict get $back $cell]]
        }
        if {[worst_of $kind] >= $floor} continue
        foreach cell $chunk {
          replace_cell $cell [dict get $back $cell]
        }
        if {[llength $chunk] == 1} {
          dict unset back [lindex $chunk 0]
          incr count
        } else {
          set half [expr {[llength $chunk] / 2}]
          lappend chunks [lrange $chunk 0 [expr {$half - 1}]] [lrange $chunk $half end]
        }
      }
      if {[worst_of $kind] < $floor} {
        error [format "leakage: %s slack %.1f ps under the floor of %.1f ps after bisection" $kind [worst_of $kind] $floor]
      }
      return $count
    }
  }
}

proc worst_of {kind} {
  return [expr {$kind eq "max" ? [worst max ss] : [worst_hold]}]
}

set swapped {}
foreach threshold $leakage_thresholds {
  # this round's swaps, each cell one step, chosen on the timing before it
  set round {}
  foreach cell $candidates {
    set master [get_property $cell ref_name]
    if {[next_master $master] eq ""} continue
    if {[cell_slack $cell] <= $threshold || [cell_slew $cell] > $leakage_max_slew} continue
    lappend round $cell $master
  }
  dict for {cell master} $round {
    replace_cell $cell [next_master $master]
  }
  set back $round
  set setup_back [give_back max $setup_floor]
  set hold_back [give_back min $hold_floor]
  dict for {cell master} $back {
    dict set swapped [[sta::sta_to_db_inst $cell] getName] [get_property $cell ref_name]
  }
  puts $report [format "round %5.1f ps: %5d swapped, %4d given back for setup, %4d for hold, setup %.1f ps, hold %.1f ps" \
    $threshold [dict size $round] $setup_back $hold_back [worst max ss] [worst_hold]]
  flush $report
}

# the flavour that each sped-up cell ends with, after recovery
dict for {name cell} $sped {
  dict set swapped $name [get_property $cell ref_name]
}

set slew_after [sta::max_slew_violation_count]
puts $report [format "%-22s %.1f ps" setup_ss_after [worst max ss]]
puts $report [format "%-22s %.1f ps" hold_after [worst_hold]]
puts $report [format "%-22s %d" slew_violations_after $slew_after]
puts $report [format "%-22s %d" cells_swapped [dict size $swapped]]
write_flavours $report after [by_flavour]
close $report
puts [exec cat $out/leakage.rpt]
if {$slew_after > 0} {
  error "leakage: $slew_after slew violations after recovery"
}

set file [open $swaps_file w]
dict for {name master} $swapped {
  puts $file [list $name $master]
}
close $file
