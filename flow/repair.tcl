source flow/load.tcl
load_design cts

# a session of its own, so the SDC is read once and with the tree built
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# setup at SS and hold at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl
report_stage repair

# clock figures, over every register and macro clock pin
set file [open $out/repair.rpt a]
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
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(clkbuf|clkload|hold|rebuffer|split|gate_clone|place|fanout|max_cap|max_length|wire)} [$inst getName] -> kind]} {
    dict incr added $kind
  }
}
dict for {kind count} $added {
  puts $file [format "%-22s %d" cells_$kind $count]
}
close $file

report_clock_skew -setup -scenes ss >> $out/repair.rpt
report_clock_skew -hold -scenes ff >> $out/repair.rpt
report_checks -path_delay min -corner ff -group_path_count 3 -fields {fanout cap slew} \
  -digits 1 >> $out/repair.rpt
puts [exec tail -40 $out/repair.rpt]

save_stage repair
