# planned signal pins: name, edge and x of the pin's centre (um), on the
# M5 track grid of the platform
proc planned_pins {} {
  set track_offset 0.012
  set track_pitch 0.048
  set pins {}
  foreach {edge start names} $::pin_plan {
    set x $start
    foreach name $names {
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus low high]} {
        set bits {}
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend bits "$bus\[$bit\]"
        }
      } else {
        set bits [list $name]
      }
      foreach bit $bits {
        set track [expr {round(($x - $track_offset) / $track_pitch)}]
        lappend pins $bit $edge [format %.3f [expr {$track_offset + $track * $track_pitch}]]
        set x [expr {$x + $::pin_pitch}]
      }
    }
  }
  return $pins
}
