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

# Flattened logic has no unit in its name, so a cell takes the unit of a
# neighbour on one of its nets, a few hops out from the named registers.
set units {}
foreach inst [$block getInsts] {
  foreach unit $image_units {
    if {[string match $unit.* [$inst getName]]} {
      dict set units [$inst getName] $unit
    }
  }
}
for {set hop 0} {$hop < 4} {incr hop} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $units $name] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[dict exists $units $other_name]} {
          dict set found $name [dict get $units $other_name]
          break
        }
      }
      if {[dict exists $found $name]} {
        break
      }
    }
  }
  set units [dict merge $units $found]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    continue
  } elseif {[dict exists $units $name]} {
    set group [dict get $units $name]
  } else {
    set group other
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
