source flow/load.tcl
source flow/extract.tcl
load_design leakage

set_routing_layers -signal $signal_layers -clock $clock_layers

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# saved ahead of extraction, which drops the router's patches
write_verilog -remove_cells [concat TAPCELL* FILLER*] $out/final.v
write_def $out/final.def
save_stage final

extract_routed $out/final.spef
source flow/report.tcl
report_stage final
foreach corner [dict keys $corners] {
  report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1 >> $out/final.rpt
}
