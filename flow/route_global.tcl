source flow/load.tcl
source flow/buffer_chains.tcl
load_design repair

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
remove_buffer_chains $buffer_chain_length

# clock wire rule
# The tree stage puts the spacing rule on every clock net. It stays only on
# the trunk above the clock gates and on the macro leaves, whose wires are
# long. Branches below a gate and the register leaves are short: with the
# rule on them, the filter bank's 84 gated branches overflowed the routing
# around them, and repair at global route spent its time rerouting.
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_spacing]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set trunk {}
set front {}
foreach port {clk_core pclk} {
  lappend front [$block findNet $port]
}
while {[llength $front] > 0} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  set drives_buffer 0
  set drives_macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set drives_macro 1
    } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      set drives_buffer 1
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
  if {$drives_buffer || $drives_macro} {
    lappend trunk $net
  }
}
foreach net $trunk {
  $net setNonDefaultRule $rule
}
puts "clock rule on [llength $trunk] nets"

# overflow stops the stage, since detailed routing starts only without it
pin_access
global_route -congestion_report_file $out/route_global_congestion.rpt -verbose
estimate_parasitics -global_routing

# repair against the routed estimate
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_global_congestion.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
if {[remove_buffer_chains $buffer_chain_length] > 0} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
}
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_global_congestion.rpt
check_placement -verbose

# the kit's technology has no antenna rules and no diode cell, so this only
# reports, and a violation stops the stage.
check_antennas -report_file $out/route_global_antennas.rpt
if {[ant::antenna_violation_count] > 0} {
  error "antenna violations after global routing"
}

estimate_parasitics -global_routing
source flow/report.tcl
report_stage route_global
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 >> $out/route_global.rpt

save_stage route_global
