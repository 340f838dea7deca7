source flow/load.tcl
source flow/buffer_chains.tcl
source flow/routed.tcl
load_design $routed_stage

set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $out/$routed_stage.spef

# each cell's master and place
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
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
  set cells_before [cell_places]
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

  # late clock for the last failing registers
  # A register that still misses setup after sizing takes its clock through
  # one more buffer, where the paths that it launches have room for the delay
  # and its own inputs keep their hold margin. Sizing alone left the lane
  # adders' product registers short, behind a launch leaf 46 ps late.
  set skewed {}
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 100 \
      -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port] || [get_property $endpoint lib_pin_name] ne "D"} continue
    set register [get_cells -of_objects $endpoint]
    set launched 1e9
    set hold 1e9
    set clock_pin ""
    foreach pin [get_pins -of_objects $register] {
      set name [get_property $pin lib_pin_name]
      if {$name eq "CLK"} {
        set clock_pin $pin
      } elseif {[get_property $pin direction] eq "output"} {
        set launched [expr {min($launched, [get_property $pin slack_max])}]
      } else {
        set hold [expr {min($hold, [get_property $pin slack_min])}]
      }
    }
    if {$clock_pin eq "" || [dict exists $skewed [get_full_name $register]]} continue
    if {$launched > $eco_skew_room && $hold > $eco_skew_hold} {
      dict set skewed [get_full_name $register] $clock_pin
    }
  }
  set leaves {}
  dict for {register clock_pin} $skewed {
    dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
  }
  set index 0
  dict for {leaf pins} $leaves {
    insert_buffer -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_$primary_vt \
      -buffer_name clkskew_$index -net_name clknet_skew_$index
    incr index
  }
  puts $file [format "%-22s %d on %d leaves" registers_delayed [dict size $skewed] $index]
  if {$index > 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal
  }

  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement

  set block [ord::get_db_block]
  set touched [clear_changed_nets $pins_before]

  # A pin beside a resized or moved cell can lose its access points while its
  # own wire stays, and the detailed router then stops (DRT-1231) on a net
  # that was not touched. With a reach set, the nets of every cell that near
  # a changed one are routed again too. On one build that rerouted 3,460
  # nets and still missed the pin that failed, and setup there moved by
  # -12 ps between the stage's estimate and extraction. The reach is
  # therefore 0, and the retry below clears the named pins instead.
  set neighbours 0
  if {$eco_access_reach > 0} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($eco_access_reach * $dbu)}]
    set bins {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      dict lappend bins [list [expr {[$box yMin] / $reach}] [expr {[$box xMin] / $reach}]] $inst
    }
    dict for {name entry} [cell_places] {
      if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $entry} continue
      set box [[$block findInst $name] getBBox]
      set row [expr {[$box yMin] / $reach}]
      set column [expr {[$box xMin] / $reach}]
      foreach key [list {*}[lmap dx {-1 0 1} {list $row [expr {$column + $dx}]}] \
          {*}[lmap dx {-1 0 1} {list [expr {$row - 1}] [expr {$column + $dx}]}] \
          {*}[lmap dx {-1 0 1} {list [expr {$row + 1}] [expr {$column + $dx}]}]] {
        if {![dict exists $bins $key]} continue
        foreach neighbour [dict get $bins $key] {
          foreach iterm [$neighbour getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr neighbours
          }
        }
      }
    }
  }
  puts $file [format "%-22s %d" nets_rerouted $touched]
  puts $file [format "%-22s %d" neighbour_nets_rerouted $neighbours]
  puts $file [format "%-22s %.1f ps" setup_ss_estimate [worst_slack max ss]]
  puts $file [format "%-22s %.1f ps" hold_ss_estimate [worst_slack min ss]]
  puts $file [format "%-22s %.1f ps" hold_ff_estimate [worst_slack min ff]]

  # The incremental route counts the routed wires around the changed nets,
  # and one track of overflow among a few dozen nets stopped the stage there
  # although the detailed router clears it. Detailed routing and sign-off's
  # routing check judge the result.
  global_route -end_incremental -allow_congestion -congestion_report_file $out/eco_congestion.rpt
  set attempt 0
  foreach retry [detailed_route_retrying $out/eco_drc.rpt $eco_route_attempts] {
    puts $file [format "%-22s %d: %s" route_retry [incr attempt] $retry]
  }
}
close $file
puts [exec cat $out/eco.rpt]

save_stage eco
