proc fail {reason} {
  puts "hold-census: FAIL $reason"
  exit 1
}

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
  fail "no database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {(CHECK_DB unset)}}]"
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
  fail "database not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(CHECK_DB)"
}
set dbu [$block getDbUnitsPerMicron]
interp recursionlimit {} 20000

# repair_timing names every buffer that it inserts for hold hold<N>
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc value_or_zero {values key} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : 0}]
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    return flop
  }
  if {[string match ICG* $name]} {
    return clock_gate
  }
  if {[regexp {^TIE(HI|LO)} $name]} {
    return tie
  }
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    return empty
  }
  return logic
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc signal_outputs {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# start points behind a net, through logic
# The result is a set of kinds (flop, macro, port, tie), kept per net, so
# every net of the block is walked once.
proc starts_of {net} {
  global starts
  set key [$net getName]
  if {[dict exists $starts $key]} {
    return [dict get $starts $key]
  }
  dict set starts $key {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend kinds port
    }
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set kind [cell_kind $inst]
    switch $kind {
      flop - macro - tie {
        lappend kinds $kind
      }
      logic - buffer {
        foreach input [signal_inputs $inst] {
          lappend kinds {*}[starts_of [$input getNet]]
        }
      }
      default {
        lappend kinds "$kind output"
      }
    }
  }
  set kinds [lsort -unique $kinds]
  dict set starts $key $kinds
  return $kinds
}

# end points ahead of a net, through logic
proc ends_of {net} {
  global ends
  set key [$net getName]
  if {[dict exists $ends $key]} {
    return [dict get $ends $key]
  }
  dict set ends $key {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend kinds output_port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [cell_kind $inst]
    set pin [[$iterm getMTerm] getName]
    switch $kind {
      flop {
        lappend kinds [expr {$pin in {SI SE} ? "flop $pin" : "flop data"}]
      }
      macro {
        lappend kinds macro
      }
      clock_gate {
        lappend kinds "clock gate $pin"
      }
      logic - buffer {
        foreach output [signal_outputs $inst] {
          lappend kinds {*}[ends_of [$output getNet]]
        }
      }
      default {
        lappend kinds "$kind input"
      }
    }
  }
  set kinds [lsort -unique $kinds]
  dict set ends $key $kinds
  return $kinds
}

# the nearest cell pins of a hold chain, through buffers alone
proc chain_source {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set source [$driver getInst]
    if {[cell_kind $source] ne "buffer"} {
      return "[cell_kind $source] [[$driver getMTerm] getName]"
    }
    set net [[$source findITerm A] getNet]
    if {$net eq "NULL"} {
      return none
    }
  }
}

proc chain_sinks {inst} {
  set sinks {}
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      lappend sinks port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[cell_kind $sink] eq "buffer"} {
        if {[[$sink findITerm Y] getNet] ne "NULL"} {
          lappend pending [[$sink findITerm Y] getNet]
        }
      } else {
        lappend sinks "[cell_kind $sink] [[$iterm getMTerm] getName]"
      }
    }
  }
  return [lsort -unique $sinks]
}

# path kinds, first rule that matches
# A scan hop is a buffer whose nearest driver is a flop's QN and whose nearest
# loads are SI pins. Past logic a buffer can see several kinds of start and
# end, so a macro pin ahead wins over an input port behind, which wins over
# a macro output behind.
set kinds {
  scan_hop        "scan hop, QN to SI"
  scan_shared     "scan hop, load shared with logic"
  macro_input     "into a macro input pin"
  input_port      "from an input port"
  macro_output    "from a macro output"
  output_port     "into an output port"
  functional      "functional, flop to flop or gate"
}
proc classify {inst} {
  if {[[$inst findITerm A] getNet] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
    return [list "" "unconnected"]
  }
  set source [chain_source $inst]
  set sinks [chain_sinks $inst]
  if {[llength $sinks] == 0} {
    return [list "" "no load"]
  }
  set scan_loads [lsearch -all -exact $sinks "flop SI"]
  if {$source eq "flop QN" && [llength $scan_loads] > 0} {
    return [expr {[llength $sinks] == 1 ? "scan_hop" : "scan_shared"}]
  }
  set net [[$inst findITerm Y] getNet]
  set begin [starts_of [[$inst findITerm A] getNet]]
  set end [ends_of $net]
  set begin_unknown [lsearch -all -inline -not -regexp $begin {^(flop|macro|port|tie)$}]
  set end_unknown [lsearch -all -inline -not -regexp $end {^(flop data|flop SI|flop SE|macro|output_port|clock gate \w+)$}]
  if {[llength $begin_unknown] > 0 || [llength $end_unknown] > 0} {
    return [list "" "starts {$begin} ends {$end}"]
  }
  if {[lsearch -all -inline -not -exact $begin tie] eq ""} {
    return [list "" "no start point"]
  }
  if {"macro" in $end} {
    return macro_input
  }
  if {"port" in $begin} {
    return input_port
  }
  if {"macro" in $begin} {
    return macro_output
  }
  if {"output_port" in $end} {
    return output_port
  }
  return functional
}

# census
set starts {}
set ends {}
set counts {}
set area_by_kind {}
set masters {}
set unclassified {}
set total_area 0.0
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set master [$inst getMaster]
  if {[cell_kind $inst] ne "buffer" || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
    lappend unclassified "[$inst getName] ([$master getName] is no buffer)"
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr total
  set total_area [expr {$total_area + $area}]
  dict incr masters [$master getName]
  set kind [classify $inst]
  if {[lindex $kind 0] eq ""} {
    lappend unclassified "[$inst getName] ([lindex $kind 1])"
    continue
  }
  dict incr counts $kind
  dict set area_by_kind $kind [expr {[value_or_zero $area_by_kind $kind] + $area}]
}

if {$total == 0 && [llength $unclassified] == 0} {
  fail "no hold buffer in $::env(CHECK_DB)"
}
puts [format "%-36s %8s %7s %10s" kind buffers share area_um2]
dict for {kind label} $kinds {
  set count [value_or_zero $counts $kind]
  puts [format "%-36s %8d %6.1f%% %10.2f" $label $count [expr {100.0 * $count / max($total, 1)}] \
    [value_or_zero $area_by_kind $kind]]
}
puts [format "%-36s %8d %7s %10.2f" total $total "" $total_area]
puts ""
puts [format "%-36s %8s" master buffers]
dict for {master count} $masters {
  puts [format "%-36s %8d" $master $count]
}
if {[llength $unclassified] > 0} {
  fail "[llength $unclassified] hold buffers not classified, first [lrange $unclassified 0 4]"
}
puts "hold-census: $total hold buffers classified"
