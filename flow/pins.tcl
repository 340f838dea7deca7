set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_length [expr {[$core dx] / double($dbu)}]

foreach {edge span patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  lassign $span start end
  set_io_pin_constraint -pin_names $names \
    -region $edge:[expr {$core_left + $start * $core_length}]-[expr {$core_left + $end * $core_length}]
}

# the short edges carry no pins
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v \
  -exclude left:* -exclude right:*
