set max_slvt_pct 25.0
set min_rvt_pct 35.0

proc fail {reason} {
  puts "vt-mix: FAIL $reason"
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

# count by flavour
# Macros are not standard cells. Taps, fillers and decaps carry no logic, so
# they have no timing to trade against leakage, and their number follows the
# rows rather than the netlist.
set flavours {L LVT R RVT SL SLVT}
set counts {LVT 0 RVT 0 SLVT 0}
set unparsed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts [dict get $flavours $vt]
  } else {
    lappend unparsed "[$inst getName] ($name)"
  }
}

set total [expr {[tcl::mathop::+ {*}[dict values $counts]] + [llength $unparsed]}]
if {$total == 0} {
  fail "no standard cells in $::env(CHECK_DB)"
}
dict for {flavour count} $counts {
  set percent($flavour) [expr {100.0 * $count / $total}]
  puts [format "%-5s %7d %6.2f%%" $flavour $count $percent($flavour)]
}
puts [format "%-5s %7d" total $total]

set reasons {}
if {[llength $unparsed] > 0} {
  puts "cells of no known flavour:"
  foreach cell $unparsed {
    puts "  $cell"
  }
  lappend reasons "[llength $unparsed] cells of no known flavour"
}
if {$percent(SLVT) > $max_slvt_pct} {
  lappend reasons [format "SLVT %.2f%% above %.0f%%" $percent(SLVT) $max_slvt_pct]
}
if {$percent(RVT) < $min_rvt_pct} {
  lappend reasons [format "RVT %.2f%% below %.0f%%" $percent(RVT) $min_rvt_pct]
}
if {[llength $reasons] > 0} {
  fail [join $reasons ", "]
}
puts "vt-mix: PASS"
