set max_insertion_ps 300.0
set max_skew_ps 40.0
set clocks {clk_core pclk}

proc fail {reason} {
  puts "clocks: FAIL $reason"
  exit 1
}

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "pvm"}]
foreach {name value} [list BUILD_DIR build/$design THREADS 2] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set database $::env(BUILD_DIR)/$stage.odb

# parasitics, named before the loader's own output
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef eq ""} {
  puts "parasitics: estimated from placement, no CHECK_SPEF given"
} else {
  puts "parasitics: $spef at both corners"
}
if {![file isfile $database]} {
  fail "no database $database"
}
if {$spef ne "" && ![file isfile $spef]} {
  fail "no parasitics file $spef"
}

if {[catch {source flow/load.tcl; load_design $stage} message]} {
  fail "design not loaded: $message"
}
if {$spef eq ""} {
  estimate_parasitics -placement
} else {
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef
  }
}

# sinks
# ::clock_arrival::latencies takes the clock pins that launch data, which
# leaves out clock gates and also a register file's write clock, so every
# macro clock pin is read here again with the same measure.
set latencies [::clock_arrival::latencies]
set reached {}
dict for {clock pins} $latencies {
  dict for {pin by_corner} $pins {
    dict set reached $pin 1
  }
}
set macros [get_cells -quiet -filter "ref_name =~ fake*" *]
set macros_reached {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
      continue
    }
    dict for {clock by_corner} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict set latencies $clock $pin $by_corner
      dict set reached $pin 1
      dict set macros_reached [get_full_name $macro] 1
    }
  }
}

set reasons {}
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  if {![dict exists $reached $pin]
      && [::clock_arrival::active_edge [lindex [$pin vertices] 0]] ne ""} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0} {
  lappend reasons "[llength $unclocked] register clock pins without an arrival (first [lindex $unclocked 0])"
}
if {[dict size $macros_reached] < [llength $macros]} {
  lappend reasons "[expr {[llength $macros] - [dict size $macros_reached]}] of [llength $macros] macros without a clock arrival"
}

# insertion and skew
puts [format "%-9s %-6s %6s %10s %8s %12s" clock corner sinks insertion skew "min arrival"]
foreach clock $clocks {
  if {[sta::find_clock $clock] eq "NULL" || ![[sta::find_clock $clock] is_propagated]} {
    lappend reasons "$clock not propagated"
    continue
  }
  if {![dict exists $latencies $clock]} {
    lappend reasons "$clock reaches no sink"
    continue
  }
  foreach corner [dict keys $corners] {
    set times {}
    dict for {pin by_corner} [dict get $latencies $clock] {
      if {[dict exists $by_corner $corner]} {
        lappend times [expr {1e12 * [dict get $by_corner $corner]}]
      }
    }
    if {[llength $times] == 0} {
      lappend reasons "$clock has no arrival at $corner"
      continue
    }
    set longest [tcl::mathfunc::max {*}$times]
    set shortest [tcl::mathfunc::min {*}$times]
    set skew [expr {$longest - $shortest}]
    puts [format "%-9s %-6s %6d %7.1f ps %5.1f ps %9.1f ps" $clock $corner [llength $times] $longest $skew $shortest]
    if {$longest > $max_insertion_ps} {
      lappend reasons [format "%s insertion %.1f ps at %s" $clock $longest $corner]
    }
    if {$skew > $max_skew_ps} {
      lappend reasons [format "%s skew %.1f ps at %s" $clock $skew $corner]
    }
  }
}
puts "macros reached [dict size $macros_reached] of [llength $macros], limits $max_insertion_ps ps insertion, $max_skew_ps ps skew"

# clock arrivals of the worst setup path
# The launch arrival is the late one and the capture arrival the early one,
# as in the path report, so their difference is the skew that the path sees.
proc clock_pin_arrival {pin clock side} {
  set key [list $clock ss rise]
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  if {![dict exists $times $key]} {
    fail "no $clock arrival at [get_full_name $pin]"
  }
  return [expr {1e12 * [dict get $times $key]}]
}

set clock [lindex $clocks 0]
set worst ""
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 1] {
  if {[get_name [get_property $path endpoint_clock]] eq $clock
      && [get_name [get_property $path startpoint_clock]] eq $clock
      && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
    set worst $path
  }
}
if {$worst eq ""} {
  lappend reasons "no setup path of $clock at ss"
} else {
  set launch [get_property $worst startpoint]
  if {![get_property $launch is_port]} {
    foreach pin [get_pins -of_objects [get_cells -of_objects $launch]] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
        set launch $pin
      }
    }
  }
  set capture [get_property $worst endpoint_clock_pin]
  puts [format "worst setup path of %s at ss, slack %.1f ps" $clock [get_property $worst slack]]
  if {[get_property $launch is_port]} {
    puts [format "  launch             %s (input port)" [get_full_name $launch]]
  } else {
    puts [format "  launch  %7.1f ps  %s" [clock_pin_arrival $launch $clock max] [get_full_name $launch]]
  }
  if {$capture in {"" NULL}} {
    puts [format "  capture            %s (output port)" [get_full_name [get_property $worst endpoint]]]
  } else {
    puts [format "  capture %7.1f ps  %s" [clock_pin_arrival $capture $clock min] [get_full_name $capture]]
  }
}

if {[llength $reasons] > 0} {
  fail [join $reasons ", "]
}
puts "clocks: PASS"
