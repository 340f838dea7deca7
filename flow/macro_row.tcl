# macro row slots, west to east: instance name, orientation, zone start
proc macro_row_slots {} {
  set block [ord::get_db_block]
  set taken {}
  set slots {}
  foreach entry $::macro_row {
    lassign $entry master_name pattern count orient zone_start
    set names {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[[$inst getMaster] getName] eq $master_name && [string match $pattern $name]
          && $name ni $taken} {
        lappend names $name
      }
    }
    set names [lsort -dictionary $names]
    if {$count ne "all"} {
      if {[llength $names] < $count} {
        error "macro row: [llength $names] of $count $master_name under $pattern"
      }
      set names [lrange $names 0 [expr {$count - 1}]]
    }
    set last [expr {[llength $names] - 1}]
    set index 0
    foreach name $names {
      set slot_orient $orient
      if {$orient eq "pairs"} {
        set slot_orient [expr {$index % 2 == 0 && $index < $last ? "MY" : "R0"}]
      }
      set start [expr {$index == 0 ? $zone_start : ""}]
      lappend slots [list $name $slot_orient $start]
      lappend taken $name
      incr index
    }
  }
  return $slots
}
