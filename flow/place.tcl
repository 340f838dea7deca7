source flow/load.tcl
load_design place_global

set_routing_layers -signal $signal_layers -clock $clock_layers

# a buffer at every signal port, the scan ports included now that the chains
# are stitched
buffer_ports -inputs -outputs -buffer_cell [lindex $synth_buffer 0]

# buffers left far from their ports
# buffer_ports skips a port whose only load or driver is already a buffer,
# and global placement puts such a synthesized buffer by its other end: one
# input of pvm_l8 had its buffer 65 um from the pin and 8 fF of wire on the
# port. Each such buffer is moved to its pin, where buffer_ports puts its own.
set port_buffer_reach 10.0
set block [ord::get_db_block]
set reach [expr {round($port_buffer_reach * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  lassign [$inst getLocation] now_x now_y
  if {abs($now_x - $x) + abs($now_y - $y) <= $reach} continue
  puts [format "port buffer %s of %s moved %.1f um to its pin" [$inst getName] [$bterm getName] \
    [expr {(abs($now_x - $x) + abs($now_y - $y)) / double([$block getDbUnitsPerMicron])}]]
  $inst setLocation $x $y
}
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
