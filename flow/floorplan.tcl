source flow/load.tcl
source flow/scan.tcl
source flow/macro_row.tcl
source flow/report.tcl
load_design synth
report_stage synth

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# design area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core size, derived once and then held in the settings
if {$core_width == 0} {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set margin $die_margin
  set die_height [expr {(10 * $margin + sqrt(100 * $margin * $margin
    - 16 * (4 * $margin * $margin - $core_area))) / 8}]
  set rows [expr {round(($die_height - 2 * $margin) / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {$aspect_ratio * ($core_height + 2 * $margin) - 2 * $margin}]
  set core_width [expr {floor($core_width / $site_width + 1e-6) * $site_width}]
}
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]

set file [open $out/floorplan_size.txt w]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "macro_area_um2 %.1f" $macro_area]
puts $file [format "core_um %.3f %.3f" $core_width $core_height]
puts $file [format "die_um %.3f %.3f" $die_width $die_height]
puts $file [format "utilization %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $file

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macro row
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set x $core_left
set previous ""
foreach slot [macro_row_slots] {
  lassign $slot name orient zone_start
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  # a west-facing pin edge, or a neighbour's east-facing one, opens a channel
  if {$zone_start ne ""} {
    set x [expr {$core_left + $zone_start * $core_width}]
    if {$orient eq "R0"} {
      set x [expr {$x + $pin_channel}]
    }
  } elseif {$orient eq "R0" || $previous eq "MY"} {
    set x [expr {$x + $pin_channel}]
  } else {
    set x [expr {$x + $back_gap}]
  }

  # the macro's pins go on M4 tracks, so its top is flush to within one track pitch
  set y [expr {floor(($core_top - $height) / $macro_pitch_y + 1e-6) * $macro_pitch_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-44s %-18s %s x %.3f-%.3f y %.3f-%.3f" $name [$master getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  set x [expr {[$box xMax] / double($dbu)}]
  set previous $orient
}

# rows around the macros are cut by the halo, and every row segment ends in a tap
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
  -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pins.tcl

replace_scan_flops

save_stage floorplan
