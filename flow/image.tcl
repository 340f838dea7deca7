source flow/settings.tcl
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

# one box a line: group and corners in database units
set file [open $::env(IMAGE_BOXES) w]
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    continue
  } else {
    set group other
    foreach unit $image_units {
      if {[string match $unit.* $name]} {
        set group $unit
      }
    }
  }
  set box [$inst getBBox]
  puts $file "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set group [expr {$layer eq $supply_pin_layer ? "supply" : "pin"}]
      puts $file "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $file
