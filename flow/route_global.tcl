source flow/load.tcl
source flow/buffer_chains.tcl
load_design repair

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
remove_buffer_chains $buffer_chain_length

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
