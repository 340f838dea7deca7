source flow/load.tcl
source flow/extract.tcl
load_design route_global

set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} {
  error "no global routes in route_global.odb"
}

detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $out/route_antennas.rpt

# saved ahead of extraction, which drops the router's patches
save_stage route

extract_routed $out/route.spef
source flow/report.tcl
report_stage route
set file [open $out/route.rpt a]
puts $file [format "%-22s %d" drc_violations [detailed_route_num_drvs]]
puts $file [format "%-22s %d" antenna_violations [ant::antenna_violation_count]]
close $file
foreach corner [dict keys $corners] {
  report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1 >> $out/route.rpt
}
