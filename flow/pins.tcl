source flow/pin_plan.tcl

set die [[ord::get_db_block] getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]

foreach {name edge x} [planned_pins] {
  set y [expr {$edge eq "top" ? $die_top : 0}]
  place_pin -pin_name $name -layer $pin_layer_v -location [list $x $y] \
    -pin_size $pin_size -force_to_die_boundary
}
