source flow/load.tcl
load_design place

# clock wires on the planned layer (flow/load.tcl sets their resistance)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# macros off the tree
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of their registers, so their clock pins leave the net here. Each macro
# gets a leaf buffer of its own once the tree is built, a sibling of the
# nearest register's leaf, so no register leaf carries a macro's wire.
set block [ord::get_db_block]
set macro_pins {}
set core_registers {}
foreach pin [get_pins -of_objects [get_nets clk_core]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    dict lappend macro_pins [[$iterm getInst] getName] $pin
  } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
    lappend core_registers $iterm
  }
}
dict for {macro pins} $macro_pins {
  foreach pin $pins {
    disconnect_pin clk_core $pin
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

# tree
set clock_buffer BUFx12_ASAP7_75t_$primary_vt
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -sink_clustering_enable {*}$cts_options -repair_clock_nets -apply_ndr none

# macro leaves
set index 0
dict for {macro pins} $macro_pins {
  lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found x y
  set best ""
  foreach register $core_registers {
    lassign [$register getAvgXY] found rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  foreach driver [[$best getNet] getITerms] {
    if {[$driver isOutputSignal]} break
  }
  # one level above the register's leaf, since the macro's own buffer and its
  # wire to the pin on the far edge take about a level's delay
  set parent [[[$driver getInst] findITerm A] getNet]
  foreach upper [$parent getITerms] {
    if {[$upper isOutputSignal]} {
      set parent [[[$upper getInst] findITerm A] getNet]
      break
    }
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_macro_$index]
  set leaf [odb::dbNet_create $block clknet_macro_$index]
  $leaf setSigType CLOCK
  [$inst findITerm A] connect $parent
  [$inst findITerm Y] connect $leaf
  foreach pin $pins {
    [sta::sta_to_db_pin $pin] connect $leaf
  }
  # beside the pin, outside the macro, so the macro's own wire stays short
  set box [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getBBox]
  set step [expr {2 * [$block getDbUnitsPerMicron]}]
  if {$x > ([$box xMin] + [$box xMax]) / 2} {
    $inst setLocation [expr {[$box xMax] + $step}] $y
  } else {
    $inst setLocation [expr {[$box xMin] - $step}] $y
  }
  $inst setPlacementStatus PLACED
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

# macro leaves that arrive late move up the tree
# A register file's two clock pins load its buffer with about 50 fF, so a
# macro leaf can end a level or more behind the register leaves.
set balance_corner ss
for {set round 0} {$round < $balance_rounds} {incr round} {
  set means [leaf_means $balance_corner]
  set register_means [dict filter $means key clknet_leaf* clknet_*__leaf*]
  set target [quantile [dict values $register_means] 0.5]
  set moved 0
  for {set index 0} {$index < [dict size $macro_pins]} {incr index} {
    set name clknet_macro_$index
    if {![dict exists $means $name] || [dict get $means $name] < $target + $balance_window} continue
    set input [[$block findInst clkbuf_macro_$index] findITerm A]
    set parent [$input getNet]
    foreach upper [$parent getITerms] {
      if {[$upper isOutputSignal]} {
        set above [[[$upper getInst] findITerm A] getNet]
        if {$above ne "NULL" && [$above getName] ne "clk_core"} {
          $input disconnect
          $input connect $above
          incr moved
        }
        break
      }
    }
  }
  puts [format "macro round %d: median register leaf %.1f ps, %d macro leaves moved up" $round $target $moved]
  if {$moved == 0} break
}

# balance the leaves
# The tree builder leaves the shallow gated branches up to 90 ps ahead of the
# rest, which costs the paths that they capture. Each leaf net whose sinks
# arrive well before nearly all others gets a buffer after its driver, a
# round at a time.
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
