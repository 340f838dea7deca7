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

detailed_placement
estimate_parasitics -placement

check_placement -verbose
save_stage cts
