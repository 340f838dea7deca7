source flow/load.tcl
load_design place

# clock wires
# The platform estimates clock wires at 51 ohm/um, nearly three times M5, so
# the tree is sized for the layer it is planned on.
set clock_wire_layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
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
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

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
  set parent [[[$driver getInst] findITerm A] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_macro_$index]
  set leaf [odb::dbNet_create $block clknet_macro_$index]
  $leaf setSigType CLOCK
  [$inst findITerm A] connect $parent
  [$inst findITerm Y] connect $leaf
  foreach pin $pins {
    [sta::sta_to_db_pin $pin] connect $leaf
  }
  lassign [[$best getInst] getLocation] bx by
  $inst setLocation $bx $by
  $inst setPlacementStatus PLACED
  puts "$macro on [$leaf getName] under [$parent getName]"
  incr index
}

detailed_placement
estimate_parasitics -placement

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# repair, setup at SS and hold at both corners
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl
report_stage cts

# clock figures, over every register and macro clock pin
set file [open $out/cts.rpt a]
set latencies [::clock_arrival::latencies]
foreach clock {clk_core pclk} {
  foreach corner [dict keys $corners] {
    set times {}
    dict for {pin by_corner} [dict get $latencies $clock] {
      lappend times [expr {1e12 * [dict get $by_corner $corner]}]
    }
    set longest [tcl::mathfunc::max {*}$times]
    set shortest [tcl::mathfunc::min {*}$times]
    puts $file [format "%-22s %.1f ps" insertion_${clock}_$corner $longest]
    puts $file [format "%-22s %.1f ps" skew_${clock}_$corner [expr {$longest - $shortest}]]
    puts $file [format "%-22s %d" sinks_${clock}_$corner [llength $times]]
  }
}

# hold at each corner
foreach corner [dict keys $corners] {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] {
    set from [get_name [get_property $path startpoint_clock]]
    set to [get_name [get_property $path endpoint_clock]]
    set label [expr {$from eq $to ? "hold_$to" : "hold_${from}_to_$to"}]
    puts $file [format "%-22s %.1f ps" ${label}_$corner [get_property $path slack]]
  }
}

# inserted cells by origin
set added {}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkload|hold|rebuffer|split|gate_clone|place|fanout|max_cap|max_length|wire)} [$inst getName] -> kind]} {
    dict incr added $kind
  }
}
dict for {kind count} $added {
  puts $file [format "%-22s %d" cells_$kind $count]
}
close $file

report_clock_skew -setup -scenes ss >> $out/cts.rpt
report_clock_skew -hold -scenes ff >> $out/cts.rpt
report_checks -path_delay min -corner ff -group_path_count 3 -fields {fanout cap slew} \
  -digits 1 >> $out/cts.rpt
puts [exec tail -40 $out/cts.rpt]

save_stage cts
