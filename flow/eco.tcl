source flow/load.tcl
source flow/buffer_chains.tcl
load_design route

set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $out/route.spef

proc worst_slack {kind corner} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}

# each net's pins and their places, so that a net the repair touched loses its wires
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [$inst getName]/[[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

set setup_before [worst_slack max ss]
set hold_before [expr {min([worst_slack min ss], [worst_slack min ff])}]
set file [open $out/eco.rpt w]
puts $file [format "%-22s %.1f ps" setup_ss_before $setup_before]
puts $file [format "%-22s %.1f ps" hold_before $hold_before]

# repair on the routed parasitics, then route only what changed
# Slew is repaired too: a few nets end over the SDC's limit after routing,
# which only extraction shows.
set slew_before [sta::max_slew_violation_count]
puts $file [format "%-22s %d" slew_violations_before $slew_before]
if {$setup_before < 0 || $hold_before < 0 || $slew_before > 0} {
  set pins_before [net_pins]
  global_route -start_incremental
  puts $file [format "%-22s %d" chain_buffers_removed [remove_buffer_chains $buffer_chain_length]]

  # flops near the slew limit
  # repair_design leaves registers at their size, so a scan flop whose output
  # nears the SDC's limit after extraction takes the next drive strength.
  set upsized 0
  foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set worst [get_property $output slew_max]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    regexp {^(SDFHx[0-9])_(.*)$} [get_property $cell ref_name] -> size flavour
    set next [lindex $eco_flop_sizes [expr {[lsearch -exact $eco_flop_sizes $size] + 1}]]
    if {$worst > $eco_flop_slew && $next ne ""} {
      replace_cell $cell ${next}_$flavour
      incr upsized
    }
  }
  puts $file [format "%-22s %d" flops_upsized $upsized]

  repair_design
  # sizing, flavour and pin swaps only: rebuffering on the extracted
  # parasitics crashed the resizer (signal 11 after RSZ-0075)
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement

  set block [ord::get_db_block]
  set touched 0
  dict for {name entry} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $entry} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts $file [format "%-22s %d" nets_rerouted $touched]
  puts $file [format "%-22s %.1f ps" setup_ss_estimate [worst_slack max ss]]
  puts $file [format "%-22s %.1f ps" hold_ss_estimate [worst_slack min ss]]
  puts $file [format "%-22s %.1f ps" hold_ff_estimate [worst_slack min ff]]

  global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
  detailed_route -output_drc $out/eco_drc.rpt -verbose 1
}
close $file
puts [exec cat $out/eco.rpt]

save_stage eco
