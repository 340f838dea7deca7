source flow/load.tcl
load_design place_global

set_routing_layers -signal $signal_layers -clock $clock_layers

# a buffer at every signal port, the scan ports included now that the chains
# are stitched
buffer_ports -inputs -outputs -buffer_cell [lindex $synth_buffer 0]
estimate_parasitics -placement

# high-fanout nets such as scan_en keep their buffer trees
set_max_fanout $max_fanout [current_design]
repair_design
repair_tie_fanout -separation $tie_separation [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation $tie_separation [lindex $tie_low 0]/[lindex $tie_low 1]
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl
report_stage place

save_stage place

# congestion hint for the routing stages, not kept
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -verbose -congestion_report_file $out/place_congestion.rpt
