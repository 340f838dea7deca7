source flow/load.tcl
source flow/clock_trunk.tcl
load_design place

# clock wires on the planned layer (flow/load.tcl sets their resistance)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# sinks of clk_core
set block [ord::get_db_block]
set clock_net [$block findNet clk_core]
set macro_pins {}
set registers {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend macro_pins [$inst getName] $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } else {
    lappend registers $iterm
  }
}
if {[llength $registers] == 0} {
  error "clk_core reaches no register directly, so the trunk has nothing to place by"
}
puts "clk_core: [llength $registers] registers, [llength $gates] clock gates, [dict size $macro_pins] macros"

# macros off the tree
# Each macro gets a leaf buffer of its own once the tree is built, so no
# register leaf carries a macro's wire.
dict for {macro pins} $macro_pins {
  foreach pin $pins {
    $pin disconnect
  }
}

# clock gates in the tree's flavour
# The RTL instantiates RVT gates. With LVT buffers around them, a gated
# branch would scale differently from a free one between SS and FF.
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set master [get_property $gate ref_name]
  regsub {_[A-Z]+$} $master _$primary_vt flavoured
  if {$flavoured ne $master} {
    replace_cell $gate $flavoured
  }
}

# trunk along the long axis
# The trunk runs below the macro row at the registers' median height. Its
# root stands at the middle of the core, above the clock pin.
set core [$block getCoreArea]
set x_low [$core xMin]
set x_high [$core xMax]
set heights [lsort -integer [lmap iterm $registers {lindex [$iterm getAvgXY] 2}]]
set trunk_y [lindex $heights [expr {[llength $heights] / 2}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set trunk_y [expr {min($trunk_y, [[$inst getBBox] yMin] - 2 * [$block getDbUnitsPerMicron])}]
  }
}
set port_net [$block findNet clk_core]
set trunk_levels 3
set trunk_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$primary_vt]
set taps [build_trunk $port_net $trunk_buffer $x_low $x_high $trunk_y $trunk_levels]
set tap_count [llength $taps]
puts [format "trunk: %d taps at y %.1f um" $tap_count [expr {$trunk_y / 1000.0}]]

# register root at each tap
set clock_buffer BUFx12_ASAP7_75t_$primary_vt
set tree_nets {}
set register_nets {}
for {set tap 0} {$tap < $tap_count} {incr tap} {
  foreach iterm [[lindex $taps $tap] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  set net [place_clock_buffer clock_tap_registers_$tap [[ord::get_db] findMaster $clock_buffer] $x $y [lindex $taps $tap]]
  lappend register_nets $net
  lappend tree_nets [$net getName]
}
foreach iterm $registers {
  set tap [tap_of [lindex [$iterm getAvgXY] 1] $x_low $x_high $tap_count]
  $iterm disconnect
  $iterm connect [lindex $register_nets $tap]
}

# clock gates at their registers' centroid
# A gate whose registers span several tap regions is cloned, one copy for
# each region with at least clone_min of them, and the rest stay with the
# largest group.
set clone_min 16
set clone_count 0
set tap_gates {}
set gate_taps {}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach iterm [net_loads $output] {
    dict lappend groups [tap_of [lindex [$iterm getAvgXY] 1] $x_low $x_high $tap_count] $iterm
  }
  set order [lsort -integer -decreasing -stride 2 -index 1 [dict map {tap sinks} $groups {llength $sinks}]]
  set main_tap [lindex $order 0]
  foreach {tap size} $order {
    if {$tap == $main_tap} continue
    if {$size < $clone_min} {
      dict lappend groups $main_tap {*}[dict get $groups $tap]
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] clock_gate_clone_$clone_count]
    set clone_net [odb::dbNet_create $block clock_gate_clone_${clone_count}_net]
    $clone_net setSigType CLOCK
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm [dict get $groups $tap] {
      $iterm disconnect
      $iterm connect $clone_net
    }
    dict lappend tap_gates $tap $clone
    dict set gate_taps [$clone getName] $tap
    lassign [centroid [dict get $groups $tap]] x y
    $clone setLocation [expr {round($x)}] [expr {round($y)}]
    $clone setPlacementStatus PLACED
    lappend tree_nets [$clone_net getName]
    incr clone_count
  }
  [$gate findITerm CLK] disconnect
  dict lappend tap_gates $main_tap $gate
  dict set gate_taps [$gate getName] $main_tap
  lassign [centroid [dict get $groups $main_tap]] x y
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
  lappend tree_nets [$output getName]
}
puts "clock gates: [llength $gates] placed, $clone_count clones"

# gate drivers
# The gates of a tap hang on drivers for groups of nearby gates, so that no
# gate clock pin sees the whole region's wire.
set gate_group_size 6
set gate_feeds {}
dict for {tap members} $tap_gates {
  set feed [lindex $taps $tap]
  dict set gate_feeds $tap $feed
  set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $members]
  set groups [expr {int(ceil([llength $members] / double($gate_group_size)))}]
  set size [expr {int(ceil([llength $members] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set part [lrange $members [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach gate $part {
      lassign [$gate getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set driver [place_clock_buffer clock_gate_driver_${tap}_$group [[ord::get_db] findMaster $clock_buffer] \
      [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}] $feed]
    foreach gate $part {
      [$gate findITerm CLK] connect $driver
    }
  }
}

# other clocks keep a tree of their own, gated nets listed too
foreach clock [all_clocks] {
  if {[get_name $clock] eq "clk_core"} continue
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name $source]]
    if {$net eq "NULL"} continue
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
      }
    }
  }
}

# local trees under the taps and gates
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -sink_clustering_enable {*}$cts_options -repair_clock_nets -apply_ndr none

# gates beside their tree's root
# The tree builder puts a gated net's root buffer at its sinks, which can be
# 20 um from the gate, and a gate's drive is weak, so each gate moves next
# to the one buffer that it drives.
set moved 0
dict for {name tap} $gate_taps {
  set inst [$block findInst $name]
  set loads [net_loads [[$inst findITerm GCLK] getNet]]
  if {[llength $loads] != 1} continue
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  $inst setLocation $x [expr {$y + round($row_height * [$block getDbUnitsPerMicron])}]
  incr moved
}
puts "gates moved to their root buffer: $moved"

# macro leaves
# Each macro hangs one level above the leaf of the nearest free register,
# since its own buffer and the wire to a pin on the far edge take about a
# level's delay.
set index 0
dict for {macro pins} $macro_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best ""
  foreach register $registers {
    lassign [$register getAvgXY] found register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  foreach driver [[$best getNet] getITerms] {
    if {[$driver isOutputSignal]} break
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  foreach upper [$parent getITerms] {
    if {[$upper isOutputSignal] && [[$upper getInst] findITerm A] ne "NULL"} {
      set parent [[[$upper getInst] findITerm A] getNet]
      break
    }
  }
  set leaf [place_clock_buffer clock_macro_$index [[ord::get_db] findMaster $clock_buffer] $x $y $parent]
  foreach pin $pins {
    $pin connect $leaf
  }
  # beside the pin, outside the macro, so the macro's own wire stays short
  set inst [$block findInst clock_macro_$index]
  set box [[[lindex $pins 0] getInst] getBBox]
  set step [expr {2 * [$block getDbUnitsPerMicron]}]
  if {$x > ([$box xMin] + [$box xMax]) / 2} {
    $inst setLocation [expr {[$box xMax] + $step}] $y
  } else {
    $inst setLocation [expr {[$box xMin] - $step - [[$inst getMaster] getWidth]}] $y
  }
  puts "$macro on [$leaf getName] under [$parent getName]"
  incr index
}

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

# gated branches against each tap's registers
# Where a tap's gated sinks and its free registers differ by more than the
# window on average, the early side gets one more buffer ahead of it, a
# round at a time.
set tap_rounds 4
set tap_window 12
set register_feeds {}
foreach net $register_nets {
  regexp {(\d+)_net$} [$net getName] -> tap
  dict set register_feeds $tap $net
}
for {set round 0} {$round < $tap_rounds} {incr round} {
  estimate_parasitics -placement
  set gated {}
  set free {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    set time [expr {1e12 * [dict get $corners ss]}]
    lassign [clock_branch [[sta::sta_to_db_pin $pin] getNet] $gate_taps] kind tap
    if {$kind eq "gated"} {
      dict lappend gated $tap $time
    } elseif {$kind eq "free"} {
      dict lappend free $tap $time
    }
  }
  set count 0
  dict for {tap feed} $gate_feeds {
    if {![dict exists $gated $tap] || ![dict exists $free $tap]} continue
    set gated_mean [mean [dict get $gated $tap]]
    set free_mean [mean [dict get $free $tap]]
    puts [format "tap %d round %d: gated %.1f ps, free %.1f ps" $tap $round $gated_mean $free_mean]
    if {$gated_mean < $free_mean - $tap_window} {
      set side gate
      set net $feed
    } elseif {$free_mean < $gated_mean - $tap_window} {
      set side register
      set net [dict get $register_feeds $tap]
    } else {
      continue
    }
    set loads {}
    foreach iterm [net_loads $net] {
      if {$side eq "register" || [string match clock_gate_* [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    lassign [centroid $loads] x y
    set delayed [place_clock_buffer clock_${side}_delay_${tap}_$round [[ord::get_db] findMaster $clock_buffer] $x $y $net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $delayed
    }
    dict set ${side}_feeds $tap $delayed
    incr count
  }
  if {$count == 0} break
}

# each gate against its tap's free registers
# A gate well ahead of them gets a buffer of its own in front of its clock
# pin, and one well behind moves up to its driver's input.
set gate_rounds 2
set gate_window 20
for {set round 0} {$round < $gate_rounds} {incr round} {
  estimate_parasitics -placement
  set free {}
  set free_all {}
  set gated {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    set time [expr {1e12 * [dict get $corners ss]}]
    lassign [clock_branch [[sta::sta_to_db_pin $pin] getNet] $gate_taps] kind tap gate
    if {$kind eq "gated"} {
      dict lappend gated $gate $time
    } elseif {$kind eq "free"} {
      dict lappend free $tap $time
      lappend free_all $time
    }
  }
  set free_median [quantile $free_all 0.5]
  set delayed 0
  set lifted 0
  dict for {gate times} $gated {
    set tap [dict get $gate_taps $gate]
    set target [expr {[dict exists $free $tap] ? [mean [dict get $free $tap]] : $free_median}]
    set inst [$block findInst $gate]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {[mean $times] < $target - $gate_window} {
      lassign [$inst getLocation] x y
      set buffer [place_clock_buffer clock_gate_buffer_${round}_$delayed [[ord::get_db] findMaster $clock_buffer] $x $y $net]
      $clock_pin disconnect
      $clock_pin connect $buffer
      incr delayed
    } elseif {[mean $times] > $target + $gate_window} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {![string match clock_trunk_* [$driver getName]] && [$driver findITerm A] ne "NULL"} {
        $clock_pin disconnect
        $clock_pin connect [[$driver findITerm A] getNet]
        incr lifted
      }
    }
  }
  puts [format "gate round %d: free median %.1f ps, %d gates delayed, %d lifted" $round $free_median $delayed $lifted]
  if {$delayed + $lifted == 0} break
}

# balance the leaves
# Gated branches are built apart from the register trees and are not
# balanced against them. Each leaf net whose sinks arrive well before nearly
# all others gets a buffer after its driver, a round at a time.
set balance_corner ss
for {set round 0} {$round < $balance_rounds} {incr round} {
  set means [leaf_means $balance_corner]
  set latest [quantile [dict values $means] $balance_quantile]
  set count 0
  dict for {name mean} $means {
    if {$mean < $latest - $balance_window} {
      insert_buffer -net [get_nets $name] -buffer_cell $clock_buffer \
        -buffer_name clkbal_${round}_$count -net_name clknet_bal_${round}_$count
      incr count
    }
  }
  puts [format "balance round %d: target leaf %.1f ps, %d leaves delayed" $round $latest $count]
  if {$count == 0} break
}

# scan chains by clock leaf
# Chains stitched by location before the tree hop between leaves at every
# other flop, and each such hop needs a hold buffer, so each chain is
# stitched again leaf by leaf.
source flow/scan_reorder.tcl
reorder_scan_chains

# clock wires keep twice the spacing on their layers. The width stays, since
# the kit's width table has no step between the minimum and five times it.
set widths {}
set spacings {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set spacing [ord::dbu_to_microns [$layer getSpacing]]
  if {$name in $clock_rule_layers} {
    set spacing [expr {2 * $spacing}]
  }
  lappend widths $name $width
  lappend spacings $name $spacing
}
create_ndr -name clock_spacing -width $widths -spacing $spacings
assign_ndr -ndr clock_spacing -all_clocks

detailed_placement
check_placement -verbose
save_stage cts
