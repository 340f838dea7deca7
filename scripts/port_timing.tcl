source flow/settings.tcl

proc fail {reason} {
  puts "port timing: FAIL $reason"
  exit 1
}

set out $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
if {![dict exists $corners $corner]} {
  fail "no corner '$corner', expected one of [dict keys $corners]"
}
set_thread_count $::env(THREADS)
set started [clock seconds]

suppress_message STA 1212
suppress_message STA 1111

# The two clocks have no common period. Every path between them is
# excluded below, so the warning of each search says nothing.
suppress_message STA 1010

foreach lib [concat [corner_libs [dict get $corners $corner] $vt_tags] $macro_libs] {
  read_liberty $lib
}
read_db $out/final.odb
read_spef $out/final.spef

# The model's values are taken with an ideal edge at every pin, so the view
# constraints are read without loads, port delays, uncertainty and delay
# bounds. The top applies its own.
set ::clock_tree_built 1
set port_commands {set_load set_input_delay set_output_delay set_clock_uncertainty set_max_delay}
foreach command $port_commands {
  rename $command view_$command
  proc $command {args} {}
}
read_sdc sdc/pvm_views.sdc
foreach command $port_commands {
  rename $command {}
  rename view_$command $command
}

# The crossings lose their bound with set_max_delay, and no port path
# crosses, so the clocks are kept apart.
set_clock_groups -asynchronous -group clk_core -group pclk

# every port from the clock edge at its pin
set_input_delay -clock clk_core 0 [concat $cr_inputs $scan_core_inputs]
set_output_delay -clock clk_core 0 $scan_core_outputs
set_input_delay -clock pclk 0 [concat $apb_inputs [get_ports {scan_in[7]}]]
set_output_delay -clock pclk 0 [concat $apb_outputs [get_ports {scan_out[7]}]]
set data_inputs [concat $cr_inputs $scan_core_inputs $apb_inputs [get_ports {scan_in[7]}]]
set outputs [concat $scan_core_outputs $apb_outputs [get_ports {scan_out[7]}]]
set resets [get_ports {rst_core_n presetn}]

# load points of the written model
set written $views/${design}_${corner}_written.lib
if {![file isfile $written]} {
  fail "no file $written"
}
set file [open $written]
set text [read $file]
close $file
if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} $text -> index]} {
  fail "$written has no load template"
}
set loads [split [string map {" " ""} $index] ,]

# The SS model serves late analysis at the top and the FF model early
# analysis, so each output table holds the latest or the earliest path.
set delay_kind [dict get {ss max ff min} $corner]

set table_file $views/${design}_${corner}_ports.txt
set table [open $table_file w]
puts $table "design $design"
puts $table "database $out/final.odb"
puts $table "parasitics $out/final.spef"
puts $table "corner $corner"
puts $table "delay $delay_kind"
puts $table "loads $loads"

# setup and hold at an input for each clock and data edge
# Each value is the data delay less the clock delay to the register, plus
# the register's own setup or hold, with the block's derates.
proc write_constraints {port} {
  global table
  set name [get_full_name $port]
  set found {}
  foreach edge {rise fall} {
    foreach min_max {max min} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay $min_max -group_path_count 1000 -endpoint_path_count 1] {
        if {[$end is_output_delay]} {
          continue
        }
        if {![$end is_check]} {
          fail "$name: a path end that the model cannot hold ([get_full_name [$end pin]])"
        }
        set clock [get_name [$end target_clk]]
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set clock_delay [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        if {$min_max eq "max"} {
          set kind setup
          set value [expr {$arrival - $clock_delay + $margin}]
        } else {
          set kind hold
          set value [expr {$clock_delay + $margin - $arrival}]
        }
        set key [list $kind $clock $edge]
        if {![dict exists $found $key] || $value > [dict get $found $key]} {
          dict set found $key $value
        }
      }
    }
  }
  dict for {key value} $found {
    lassign $key kind clock edge
    puts $table [format "%s %s %s %s %.5f" $kind $name $clock $edge $value]
  }
}

# arrival at each output for each load, from the clock edge or from presetn
proc write_delays {from} {
  global table loads outputs delay_kind
  foreach load $loads {
    set_load $load $outputs
    foreach port $outputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        if {$from eq "clock"} {
          set ends [find_timing_paths -${edge}_to $port -path_delay $delay_kind]
        } else {
          set ends [find_timing_paths -from $from -${edge}_to $port -path_delay $delay_kind]
        }
        foreach end $ends {
          if {![$end is_output_delay]} {
            fail "$name: a path end that the model cannot hold"
          }
          set start [get_property $end startpoint]
          if {[$start is_top_level_port]} {
            if {$from eq "clock"} {
              fail "$name: a path from the input [get_full_name $start] before the resets are timed"
            }
            set related [get_full_name $start]
          } else {
            set related [get_name [get_property $end startpoint_clock]]
          }
          set arrival [sta::time_sta_ui [$end data_arrival_time]]
          set slew [get_property $port slew_${delay_kind}_$edge]
          puts $table [format "delay %s %s %s %s %.5f %.5f" $name $related $edge $load $arrival $slew]
        }
      }
    }
  }
  set_load 0 $outputs
}

foreach port $data_inputs {
  write_constraints $port
}
write_delays clock

# The resets switch at each clock edge in turn, so that their arcs to both
# domains are measured. They are timed last, because presetn reaches the APB
# outputs without a register and would hide their clock-to-output.
set_input_delay -clock clk_core 0 $resets
set_input_delay -clock pclk -add_delay 0 $resets
foreach port $resets {
  write_constraints $port
}
write_delays $resets
close $table
puts "port timing: $table_file, [expr {[clock seconds] - $started}] s"
