source flow/load.tcl
source flow/scan.tcl
load_design pdn

set_routing_layers -signal $signal_layers -clock $clock_layers

# scan_en gets a fanout tree from a quick initial placement, because the
# timing-driven repair would string its 8,800 loads along one buffer chain
global_placement -skip_io -skip_nesterov_place -density $place_density
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design

global_placement -density $place_density {*}$global_place_modes

stitch_scan_chains

save_stage place_global
