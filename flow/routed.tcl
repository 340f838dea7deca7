proc worst_slack {kind corner} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}

# each net's pins and their places, so that a net whose pins changed loses its
# wires; with masters, a resized cell counts as a change too
proc net_pins {{masters 0}} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [$inst getName]/[[$iterm getMTerm] getName]
      if {$masters} {
        lappend entry [[$inst getMaster] getName]
      }
      lappend entry {*}[$inst getLocation] [$inst getOrient]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

# wires off every net whose pins differ from an earlier net_pins; returns the
# number of such nets
proc clear_changed_nets {pins_before {masters 0}} {
  set block [ord::get_db_block]
  set touched 0
  dict for {name entry} [net_pins $masters] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $entry} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  return $touched
}

# A pin beside a changed cell can lose its access points while its own net
# keeps its wires, and the detailed router then stops on it (DRT-1231). Every
# net of the cell that the error names loses its wires and the route runs
# again, a few times at most. Returns the error of each retry.
proc detailed_route_retrying {drc_report attempts} {
  set block [ord::get_db_block]
  set retries {}
  for {set attempt 1} {1} {incr attempt} {
    # the error carries only its code; the router's own log names the pin.
    # tee takes its command as a list and substitutes nothing in it.
    if {![catch {tee -variable routing [list detailed_route -output_drc $drc_report -verbose 1]}]} break
    set message [join [lsearch -all -inline [split $routing \n] {*ERROR*}] \n]
    set cleared 0
    foreach token [regexp -all -inline {[^ \t\n()]+/[^ \t\n()/]+} $message] {
      set inst [$block findInst [string range $token 0 [expr {[string last / $token] - 1}]]]
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    lappend retries [string trim $message]
    if {$cleared == 0 || $attempt >= $attempts} {
      error "detailed route failed after $attempt attempts: [join $retries \n]"
    }
  }
  return $retries
}
