proc report_stage {stage} {
  global out
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # cells by kind and threshold voltage, fill and taps aside
  set counts {cells 0 flops 0 clock_gates 0 buffers 0 macros 0 taps 0 fill 0}
  set by_vt {}
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
      dict incr counts fill
      continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF)} $name]} {
      dict incr counts flops
    } elseif {[string match ICG* $name]} {
      dict incr counts clock_gates
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
    if {[regexp {_ASAP7_75t_(\w+)$} $name -> vt]} {
      dict incr by_vt [dict get $::vt_names $vt]
    }
  }

  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }

  set file [open $out/$stage.rpt w]
  dict for {key value} $counts {
    puts $file [format "%-22s %d" $key $value]
  }
  foreach vt {LVT RVT SLVT} {
    set count [expr {[dict exists $by_vt $vt] ? [dict get $by_vt $vt] : 0}]
    puts $file [format "%-22s %d (%.1f%%)" cells_$vt $count [expr {100.0 * $count / [dict get $counts cells]}]]
  }
  puts $file [format "%-22s %.1f" cell_area_um2 $cell_area]
  puts $file [format "%-22s %.1f" macro_area_um2 $macro_area]
  if {$core_area > 0} {
    puts $file [format "%-22s %.1f" core_area_um2 $core_area]
    puts $file [format "%-22s %.1f" utilization_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  }

  # timing at the slow corner, mode func
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 1 -sort_by_slack] {
    set from [get_name [get_property $path startpoint_clock]]
    set to [get_name [get_property $path endpoint_clock]]
    set label [expr {$from eq $to ? "wns_$to" : "wns_${from}_to_$to"}]
    puts $file [format "%-22s %.1f ps" $label [get_property $path slack]]
  }
  close $file
  report_tns -max -digits 1 >> $out/$stage.rpt
  report_checks -path_delay max -corner ss -group_path_count 3 -fields {fanout cap slew} \
    -digits 1 >> $out/$stage.rpt
  report_checks -path_delay max -corner ss -group_path_count 30 -format end >> $out/$stage.rpt
  puts [exec head -20 $out/$stage.rpt]
}
