# Worst paths from scan_en in shift, where the port is left free: setup at
# SS and hold at FF, on the final database with its extracted parasitics.
# Prints the two paths in full and one summary line; fails when the final
# database, its parasitics or a path from scan_en is missing.
proc fail {reason} {
  puts "scan-en: FAIL $reason"
  exit 1
}
set ::env(SDC_FLOW) sdc/pvm_shift.sdc
source flow/load.tcl
foreach file [list $out/final.odb $out/final.spef] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}
load_design final
foreach corner [dict keys $corners] {
  read_spef -corner $corner $out/final.spef
}
set summary {}
foreach {kind corner} {max ss min ff} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $kind -corner $corner \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $kind path from scan_en at $corner"
  }
  # the path's properties are read before the report, which frees the path
  set path [lindex $paths 0]
  lappend summary [format "%s at %s %.1f ps to %s" [expr {$kind eq "max" ? "setup" : "hold"}] \
    [string toupper $corner] [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
  report_checks -from [get_ports scan_en] -path_delay $kind -corner $corner -digits 1 \
    -fields {slew cap fanout}
}
puts "scan-en: [join $summary {; }]"
