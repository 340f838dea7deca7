source flow/load.tcl
source flow/scan.tcl
load_design pdn

set_routing_layers -signal $signal_layers -clock $clock_layers

# The timing-driven repair strings buffers along scan_en's 8,800 loads, so
# the net is left alone here and gets a fanout tree after placement.
set_dont_touch [get_nets scan_en]

# pins follow the cells they serve, within their edge spans, from a quick
# initial placement
global_placement -skip_io -skip_nesterov_place -density $place_density
source flow/pins.tcl

global_placement -density $place_density {*}$global_place_modes

stitch_scan_chains

save_stage place_global
