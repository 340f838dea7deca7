source flow/settings.tcl
source flow/macro_row.tcl
source flow/pin_plan.tcl

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc check {name ok {detail ""}} {
  if {$ok} {
    incr ::passed
    puts "ok    $name"
  } else {
    incr ::failed
    puts "FAIL  $name $detail"
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_length [um [$core dx]]

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
check "outline 4:1" [expr {abs($ratio - $aspect_ratio) < 0.01}] [format "(%.3f)" $ratio]
if {$core_width > 0} {
  check "core as set" [expr {abs([um [$core dx]] - $core_width) < 0.06
    && abs([um [$core dy]] - $core_height) < 0.01}] \
    [format "(%.3f x %.3f)" [um [$core dx]] [um [$core dy]]]
}

# utilization, fill aside
set cell_area 0.0
set macro_area 0.0
set plain_flops {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFF* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
check "utilization at most $max_utilization" [expr {$utilization <= $max_utilization}] \
  [format "(%.3f)" $utilization]

# macro row, in the plan's order
set slots [macro_row_slots]
check "every macro in the row" [expr {[llength $macros] == [llength $slots]}] \
  "([llength $macros] macros, [llength $slots] slots)"
set row [lsort -real -index 0 [lmap inst $macros {
  list [um [[$inst getBBox] xMin]] [$inst getName]
}]]
set previous_right $core_left
set previous_orient ""
foreach slot $slots entry $row {
  lassign $slot name orient zone_start
  if {$name eq "" || $entry eq ""} {
    break
  }
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set left [um [$box xMin]]
  set right [um [$box xMax]]
  check "$name in order" [expr {[lindex $entry 1] eq $name}] "(found [lindex $entry 1])"
  check "$name orientation $orient" [expr {[$inst getOrient] eq $orient}] "([$inst getOrient])"
  check "$name flush north" [expr {$core_top - [um [$box yMax]] >= 0
    && $core_top - [um [$box yMax]] < $macro_pitch_y}] [format "(top %.3f)" [um [$box yMax]]]
  check "$name fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {$zone_start ne ""} {
    set zone_left [expr {$core_left + $zone_start * $core_length}]
    check "$name starts its zone" [expr {$left >= $zone_left - 0.06 && $previous_right <= $zone_left}]
  }

  # a pin edge faces a channel, a back faces at least the gap
  set gap [expr {$left - $previous_right}]
  set needed [expr {($orient eq "R0" || $previous_orient eq "MY") ? $pin_channel : $back_gap}]
  if {$previous_orient eq ""} {
    set needed 0
  }
  check "$name channel to west" [expr {$gap >= $needed - 0.06}] [format "(%.2f um, %.2f needed)" $gap $needed]
  set previous_right $right
  set previous_orient $orient
}
check "macro row ends inside the core" [expr {$previous_right <= $core_right}]

# keep-outs around the macros, for cells once they are legalized
set intruders {}
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
if {[info exists ::env(CHECK_GLOBAL)]} {
  puts "note  [llength $intruders] cells still overlap a macro or its halo before legalization"
} else {
  check "no cell within $macro_halo um of a macro" [expr {[llength $intruders] == 0}] \
    "([llength $intruders], first [lindex $intruders 0])"
}
set rows_under 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr rows_under
    }
  }
}
check "no row under a macro or its halo" [expr {$rows_under == 0}] "($rows_under)"

# pins at their planned positions
set planned {}
foreach {name edge x} [planned_pins] {
  dict set planned $name [list $edge $x]
}
set misplaced {}
set unplanned {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    check "supply pin $name on $supply_pin_layer" [expr {[llength $layers] > 0
      && [llength [lsearch -all -inline -not -exact $layers $supply_pin_layer]] == 0}] "([lsort -unique $layers])"
    continue
  }
  set bpins [$bterm getBPins]
  if {![dict exists $planned $name] || [llength $bpins] != 1} {
    lappend unplanned $name
    continue
  }
  lassign [dict get $planned $name] edge planned_x
  dict unset planned $name
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set at_edge [expr {$edge eq "top" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  set fixed [expr {[[lindex $bpins 0] getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {!$at_edge || abs($x - $planned_x) > 0.0005 || $layer ne $pin_layer_v || !$fixed} {
    lappend misplaced [format "%s(%.3f,%.3f %s, planned %s %.3f)" $name $x [um [$box yMin]] $layer $edge $planned_x]
  }
}
check "every signal pin planned, one shape each" [expr {[llength $unplanned] == 0}] "($unplanned)"
check "every planned pin in the design" [expr {[dict size $planned] == 0}] "([dict keys $planned])"
check "signal pins fixed at their planned positions" [expr {[llength $misplaced] == 0}] \
  "([llength $misplaced]: [lrange $misplaced 0 4])"

# carrier-recovery side as in pvm
# The abutting block serves both blocks, so a derivative keeps pvm's cr_* pins
# and the west edge of its statistics SRAM, which ends zone 1.
if {$design ne "pvm"} {
  set own_design $design
  set ::env(DESIGN) pvm
  source flow/settings.tcl
  set reference_pins [planned_pins]
  set reference_zone [expr {$die_margin + [lindex $macro_row 0 4] * $core_width}]
  set ::env(DESIGN) $own_design
  source flow/settings.tcl

  set moved {}
  set compared 0
  foreach {name edge x} $reference_pins {
    if {![string match cr_* $name]} continue
    incr compared
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend moved "$name(missing)"
      continue
    }
    set box [$bterm getBBox]
    set actual [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    if {$edge ne "top" || [$box yMax] != [$die yMax] || abs($actual - $x) > 0.0005} {
      lappend moved [format "%s(%.3f, pvm %.3f)" $name $actual $x]
    }
  }
  check "cr_* pins at pvm's positions" [expr {$compared > 0 && [llength $moved] == 0}] \
    "($compared compared, [llength $moved] moved: [lrange $moved 0 4])"

  set first [$block findInst [lindex [macro_row_slots] 0 0]]
  set first_left [um [[$first getBBox] xMin]]
  check "zone 1 ends where it ends in pvm" [expr {abs($first_left - $reference_zone) < 0.001}] \
    [format "(%.3f, pvm %.3f)" $first_left $reference_zone]
}


# scan chains
check "no flop without scan" [expr {[llength $plain_flops] == 0}] \
  "([llength $plain_flops], first [lindex $plain_flops 0])"

proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        foreach pin {CLK A} {
          if {[$inst findITerm $pin] ne "NULL"} {
            set next [[$inst findITerm $pin] getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# chain inputs and outputs reached from a net through repair buffers
proc chain_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend loads $inst
      } elseif {[string match BUF* $master] && $pin eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

set scan_enable [[$block findBTerm scan_en] getNet]
set stitched 0
set bad_enable 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    while {$net ne $scan_enable && $net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        set net NULL
      } else {
        set net [[$driver findITerm A] getNet]
      }
    }
    if {$net eq "NULL"} {
      incr bad_enable
    }
  }
}
check "every scan enable from scan_en" [expr {$bad_enable == 0}] "($bad_enable)"

set lengths {}
dict for {clock chains} $scan_chains {
  foreach chain $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set length 0
    set domains {}
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
      set loads [chain_loads $net]
      if {[llength $loads] != 1} {
        break
      }
      set load [lindex $loads 0]
      if {[$load getName] eq "scan_out\[$chain\]"} {
        set ended 1
        break
      }
      incr length
      set last [$load getName]
      dict set domains [clock_port [$load findITerm CLK]] 1
      set net [[$load findITerm QN] getNet]
    }
    set stitched [expr {$stitched + $length}]
    dict lappend lengths $clock $length
    check "chain $chain from scan_in to scan_out" $ended "(broken after $length flops at '$last')"
    check "chain $chain on $clock alone" [expr {[dict keys $domains] eq [list $clock]}] "([dict keys $domains])"
    check "chain $chain ends on no synchronizer input" [expr {![string match *stage1* $last]}] "($last)"
  }
}
check "every scan flop on a chain" [expr {$stitched == $scan_flops}] "($stitched of $scan_flops)"
dict for {clock counts} $lengths {
  set shortest [tcl::mathfunc::min {*}$counts]
  set longest [tcl::mathfunc::max {*}$counts]
  check "chains on $clock balanced" [expr {$longest - $shortest <= 1 + $longest / 50}] "($counts)"
}

# routing layers: signals M2 to M7, M8 and M9 for power only
lassign [split $signal_layers -] bottom_layer top_layer
set limits [open signoff/$design.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $text -> limit_top
regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> limit_supply
check "signal layers end at the specification's $limit_top" [expr {$top_layer eq $limit_top}] "($top_layer)"
check "supply pins on the specification's $limit_supply" [expr {$supply_pin_layer eq $limit_supply}]
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
check "database routing layers $signal_layers" [expr {
  [[$tech findRoutingLayer $min_layer] getName] eq $bottom_layer
  && [[$tech findRoutingLayer $max_layer] getName] eq $top_layer}] \
  "([[$tech findRoutingLayer $min_layer] getName]-[[$tech findRoutingLayer $max_layer] getName])"
set strap_layers {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set strap_layers $name [[$shape getTechLayer] getName] 1
      }
    }
  }
  set layers [dict keys [dict get $strap_layers $name]]
  set missing {}
  foreach layer $grid_layers {
    if {$layer ni $layers} {
      lappend missing $layer
    }
  }
  check "$name grid on $grid_layers" [expr {[llength $missing] == 0}] "(missing $missing)"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
