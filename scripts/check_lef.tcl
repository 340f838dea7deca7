source flow/settings.tcl

proc fail {reason} {
  puts "lef: FAIL $reason"
  exit 1
}

if {![info exists ::env(VIEWS_DIR)] || $::env(VIEWS_DIR) eq ""} {
  fail "VIEWS_DIR is not set"
}
set views $::env(VIEWS_DIR)
set abstract $views/$design.lef
set netlist $views/$design.v
foreach file [list $tech_lef $abstract $netlist] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}

set failures {}
proc check {name problems} {
  if {[llength $problems] == 0} {
    puts "ok    $name"
  } else {
    puts "FAIL  $name ([llength $problems]): [join [lrange $problems 0 5] {, }][expr {[llength $problems] > 6 ? ", ..." : ""}]"
    lappend ::failures $name
  }
}

# netlist ports
# Every line between the port list and the first wire must declare ports.
set file [open $netlist]
set lines [split [read $file] \n]
close $file
set ports {}
set state list
foreach line $lines {
  if {$state eq "list"} {
    if {[regexp {\);\s*$} $line]} {
      set state declarations
    }
    continue
  }
  if {[regexp {^\s*wire\s} $line] || [string trim $line] eq ""} {
    break
  }
  if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);$} $line -> direction high low name]} {
    fail "unparsed line of the netlist's port declarations: $line"
  }
  set direction [string toupper $direction]
  if {$high eq ""} {
    dict set ports $name $direction
  } else {
    for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}
if {[dict size $ports] == 0} {
  fail "no ports declared in $netlist"
}

# planned positions
# PLANNED_PINS names a file of lines "pin edge x", with x the centre in um.
# Without it the positions come from the floorplan's own plan.
set planned {}
if {[info exists ::env(PLANNED_PINS)] && $::env(PLANNED_PINS) ne ""} {
  set source $::env(PLANNED_PINS)
  if {![file isfile $source]} {
    fail "no file $source"
  }
  set file [open $source]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(top|bottom)\s+(-?\d+(?:\.\d+)?)\s*$} $line -> name edge x]} {
      fail "unparsed line of $source: $line"
    }
    dict set planned $name [list $edge $x]
  }
  close $file
} else {
  set source flow/pin_plan.tcl
  if {![file isfile $source]} {
    fail "no file $source"
  }
  source $source
  foreach {name edge x} [planned_pins] {
    dict set planned $name [list $edge $x]
  }
}
if {[dict size $planned] == 0} {
  fail "no planned pins in $source"
}

# abstract
read_lef $tech_lef
read_lef -library $abstract
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  fail "no macro $design in $abstract"
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# outline
set width [um [$master getWidth]]
set height [um [$master getHeight]]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
set problems {}
if {[$master getType] ne "BLOCK"} {
  lappend problems "class [$master getType]"
}
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
  lappend problems [format "%.3f x %.3f, die %.3f x %.3f" $width $height $die_width $die_height]
}
check "block of the die's size" $problems

# pins against the netlist
set signal_pins {}
set supply_pins {}
set problems {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use [$mterm getSigType]
  if {$use in {POWER GROUND}} {
    dict set supply_pins $name $mterm
    continue
  }
  if {![dict exists $ports $name]} {
    lappend problems "$name not a port"
  } elseif {[dict get $ports $name] ne [$mterm getIoType]} {
    lappend problems "$name [$mterm getIoType], netlist [dict get $ports $name]"
  }
  dict set signal_pins $name $mterm
}
foreach name [dict keys $ports] {
  if {![dict exists $signal_pins $name]} {
    lappend problems "$name missing"
  }
}
check "[dict size $signal_pins] signal pins, the netlist's [dict size $ports] ports" $problems

# signal pins: layer, edge, size and planned position
set planned_size [expr {[info exists pin_size] ? $pin_size : {}}]
set layer_problems {}
set size_problems {}
set position_problems {}
set compared 0
dict for {name mterm} $signal_pins {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] != 1} {
    lappend layer_problems "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ne $pin_layer_v} {
    lappend layer_problems "$name on $layer"
  }
  set left [um [$box xMin]]
  set right [um [$box xMax]]
  set bottom [um [$box yMin]]
  set top [um [$box yMax]]
  if {abs($bottom) < 0.0005} {
    set edge bottom
  } elseif {abs($top - $height) < 0.0005} {
    set edge top
  } else {
    lappend layer_problems [format "%s not on the north or south edge (y %.3f to %.3f)" $name $bottom $top]
    continue
  }
  if {[llength $planned_size] == 2
      && (abs(($right - $left) - [lindex $planned_size 0]) > 0.0005 || abs(($top - $bottom) - [lindex $planned_size 1]) > 0.0005)} {
    lappend size_problems [format "%s %.3f x %.3f" $name [expr {$right - $left}] [expr {$top - $bottom}]]
  }
  set x [expr {($left + $right) / 2}]
  if {![dict exists $planned $name]} {
    lappend position_problems "$name not planned"
    continue
  }
  lassign [dict get $planned $name] planned_edge planned_x
  incr compared
  if {$edge ne $planned_edge || abs($x - $planned_x) > 0.0005} {
    lappend position_problems [format "%s at %s %.3f, planned %s %.3f" $name $edge $x $planned_edge $planned_x]
  }
}
foreach name [dict keys $planned] {
  if {![dict exists $signal_pins $name]} {
    lappend position_problems "planned $name not in the abstract"
  }
}
check "signal pins on $pin_layer_v at the north and south edges" $layer_problems
if {[llength $planned_size] == 2} {
  check "signal pins [join $planned_size { x }] um" $size_problems
}
check "$compared signal pins at their planned positions ($source)" $position_problems

# supply straps
# Each net's straps run north to south on the supply layer at the M9 pitch
# and width of the power grid, and fill the core: the grid's first strap
# stands at its offset from the core's west edge, less half a width, and the
# other net's first strap one width and spacing east of it. A net's last
# strap is the last that fits inside the core. A strap missing at either end
# keeps the pitch between the others, so only these bounds show it.
set strap_width [dict get $m9_strap width]
set strap_pitch [dict get $m9_strap pitch]
set strap_step [expr {$strap_width + [dict get $m9_strap spacing]}]
set grid_first [expr {$die_margin + [dict get $m9_strap offset] - $strap_width / 2.0}]
set grid_right [expr {$die_margin + $core_width}]
foreach {net use} {VDD POWER VSS GROUND} {
  set problems {}
  set lefts {}
  if {![dict exists $supply_pins $net]} {
    lappend problems "no pin $net"
  } else {
    set mterm [dict get $supply_pins $net]
    if {[$mterm getSigType] ne $use} {
      lappend problems "use [$mterm getSigType]"
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set strap_left [um [$box xMin]]
        set box_width [expr {[um [$box xMax]] - $strap_left}]
        set box_height [expr {[um [$box yMax]] - [um [$box yMin]]}]
        if {$layer ne $supply_pin_layer} {
          lappend problems "shape on $layer"
        } elseif {abs($box_width - $strap_width) > 0.0005 || $box_height < $core_height} {
          lappend problems [format "strap at x %.3f is %.3f x %.3f" $strap_left $box_width $box_height]
        } else {
          lappend lefts $strap_left
        }
      }
    }
  }
  set lefts [lsort -real $lefts]
  if {[llength $lefts] < 2} {
    lappend problems "[llength $lefts] straps"
  }
  for {set i 1} {$i < [llength $lefts]} {incr i} {
    set step [expr {[lindex $lefts $i] - [lindex $lefts $i-1]}]
    if {abs($step - $strap_pitch) > 0.0005} {
      lappend problems [format "step %.3f at x %.3f" $step [lindex $lefts $i]]
    }
  }
  if {[llength $lefts] > 0} {
    set first [lindex $lefts 0]
    if {abs($first - $grid_first) > 0.0005 && abs($first - $grid_first - $strap_step) > 0.0005} {
      lappend problems [format "first strap at x %.3f, the grid's at %.3f or %.3f" \
        $first $grid_first [expr {$grid_first + $strap_step}]]
    }
    set last [lindex $lefts end]
    if {$last + $strap_pitch + $strap_width <= $grid_right + 0.0005} {
      lappend problems [format "last strap at x %.3f, and one more fits at %.3f" \
        $last [expr {$last + $strap_pitch}]]
    }
  }
  check "$net: [llength $lefts] straps on $supply_pin_layer, $strap_width um at a $strap_pitch um pitch" $problems
}
set extra [lsearch -all -inline -not -regexp [dict keys $supply_pins] {^(VDD|VSS)$}]
check "no supply pins but VDD and VSS" $extra

# obstructions
# Each signal layer must be obstructed over the whole core by one shape,
# so that the chip routes nothing across the block.
set core_left $die_margin
set core_bottom $die_margin
set core_right [expr {$die_margin + $core_width}]
set core_top [expr {$die_margin + $core_height}]
set covered {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  if {[um [$box xMin]] <= $core_left + 0.0005 && [um [$box yMin]] <= $core_bottom + 0.0005
      && [um [$box xMax]] >= $core_right - 0.0005 && [um [$box yMax]] >= $core_top - 0.0005} {
    dict set covered [$layer getName] 1
  }
}
set problems {}
for {set level 1} {$level <= 7} {incr level} {
  if {![dict exists $covered M$level]} {
    lappend problems "M$level"
  }
}
check "M1 to M7 obstructed over the core" $problems

if {[llength $failures] > 0} {
  fail "[llength $failures] checks of $abstract"
}
puts "lef: PASS $abstract"
