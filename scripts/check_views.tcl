source flow/settings.tcl

proc fail {reason} {
  puts "views: FAIL $reason"
  exit 1
}

foreach name {VIEWS_DIR VIEWS_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
if {![dict exists $corners $corner]} {
  fail "no corner $corner, expected one of [dict keys $corners]"
}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
sta::set_thread_count $threads
set started [clock seconds]

# Allowed difference between the model and flat timing (ps). The model is
# written with an ideal edge at every pin. Its setup and hold values are
# scalars and its output tables depend on load only, so it does not see the
# slew that the chip's drivers give at the data and clock pins. Behind a pin
# the kit's buffers slow by about 0.3 ps per ps of input slew, which at the
# pin slews below comes to 10 ps at SS and 6 ps at FF on either the data or
# the clock side of an arc. The 10 fF load falls between two points of the
# load index and adds under 1 ps. A larger slew at a pin fails the check,
# since the tolerance no longer covers it.
set tolerances {ss 10.0 ff 6.0}
set tolerance [dict get $tolerances $corner]
set slew_limits {ss 35.0 ff 20.0}
set slew_limit [dict get $slew_limits $corner]

# The SS model serves setup at the top and the FF model hold. A Liberty arc
# has one table for each edge, which holds the latest path in the SS model
# and the earliest in the FF model, so the arrival at an output is compared
# only for that path.
set arrival_kind [dict get {ss max ff min} $corner]

# files
set netlist $views/$design.v
set parasitics $views/$design.spef
set model $views/${design}_$corner.lib
set wrapper_source scripts/pvm_wrapper.v
set constraints sdc/pvm_wrapper.sdc
set reset_constraints sdc/pvm_wrapper_resets.sdc
set cell_libs [corner_libs [dict get $corners $corner] $vt_tags]
foreach file [concat $cell_libs $macro_libs $netlist $parasitics $model $wrapper_source $constraints $reset_constraints] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}

# wrapper of this block
# Both blocks have the same ports, so the wrapper of pvm is written again
# with the block's own cell in place of pvm.
set file [open $wrapper_source]
set text [read $file]
close $file
if {[regsub -all -line {^(\s*)pvm(\s+u_pvm\s*\()} $text "\\1$design\\2" text] != 1} {
  fail "$wrapper_source has no single instance u_pvm of pvm"
}
set wrapper $views/${design}_wrapper.v
set file [open $wrapper w]
puts -nonewline $file $text
close $file

# Every line that reading a view prints must be one of the kit's known
# warnings, so that a damaged file cannot pass with a warning alone.
proc run_quietly {command {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set output [sta::redirect_string_end]
  if {$failed} {
    fail "$command: $message"
  }
  foreach line [split $output \n] {
    if {$line eq "" || ($allowed ne "" && [regexp $allowed $line])} {
      continue
    }
    fail "unexpected line from '$command': $line"
  }
  return $output
}

# worst slack at each input and clock, and the arrival at each output
# Keys are {kind port clock output edge}. Kinds setup and hold carry a
# slack, and max and min the arrival at an output, from the launching clock
# edge or, with an output named, from the input port. The edge is that of
# the port searched from or to, so that a wrong table of either edge shows.
proc port_paths {direction ports} {
  set found {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach {edge min_max} {rise max rise min fall max fall min} {
      foreach end [find_timing_paths -${edge}_$direction $port -path_delay $min_max -group_path_count 1000 -endpoint_path_count 1] {
        set clock [get_name [$end target_clk]]
        if {[$end is_output_delay]} {
          set value [sta::time_sta_ui [$end data_arrival_time]]
          set start [get_property $end startpoint]
          if {$direction eq "from"} {
            set key [list $min_max $name $clock [get_full_name [$end pin]] $edge]
          } elseif {[$start is_top_level_port]} {
            set key [list $min_max [get_full_name $start] $clock $name $edge]
          } else {
            set key [list $min_max $name $clock {} $edge]
          }
        } elseif {[$end is_check]} {
          set value [sta::time_sta_ui [$end slack]]
          set key [list [expr {$min_max eq "max" ? "setup" : "hold"}] $name $clock {} $edge]
        } else {
          fail "$name: a path end of a kind that is not compared ([get_full_name [$end pin]])"
        }
        if {![dict exists $found $key]} {
          dict set found $key $value
        } elseif {[lindex $key 0] eq "max"} {
          dict set found $key [expr {max($value, [dict get $found $key])}]
        } else {
          dict set found $key [expr {min($value, [dict get $found $key])}]
        }
      }
    }
  }
  return $found
}

# cell libraries, standard cells first for their units
set kit_warning {^Warning 1212: \S+/asap7sc7p5t_\w+\.lib(\.gz)? line \d+, timing group from output port\.$}
foreach lib [concat $cell_libs $macro_libs] {
  run_quietly [list read_liberty $lib] $kit_warning
}

# The model is read before the netlist, so that linking the wrapper later
# finds its cell and not the netlist's module of the same name.
run_quietly [list read_liberty $model]

# flat reading
run_quietly [list read_verilog $netlist]
run_quietly [list link_design $design]
run_quietly [list read_spef $parasitics]
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}

# Every driver without parasitics must drive nothing, as the dummy loads of
# the clock tree and the unused inputs do.
set annotation [run_quietly {report_parasitic_annotation -report_unannotated} {.}]
set section ""
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    set unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    if {$count > 0} {
      fail "$count drivers partly without parasitics"
    }
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    if {[dict exists $ports $name]} {
      set net [get_nets -quiet $name]
    } elseif {[set pin [get_pins -quiet $name]] ne ""} {
      set net [$pin net]
    } else {
      fail "unannotated driver $name not found"
    }
    if {$net ne "" && $net ne "NULL"} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads] > 0 || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        fail "driver $name has loads and no parasitics"
      }
    }
  } elseif {$line ne ""} {
    fail "unparsed line of the annotation report: $line"
  }
}
if {$section ne "partial"} {
  fail "annotation report incomplete"
}
puts "flat: $netlist, $parasitics, $unannotated drivers without loads or parasitics"

set view flat
run_quietly [list read_sdc $constraints]
puts [format "mean clock arrival at the registers: clk_core %.1f ps, pclk %.1f ps" $core_arrival $apb_arrival]

# port groups
# Every port belongs to exactly one group. The clocks are not compared as
# data, and scan_en, held at 0, must have no path in either reading.
set port_groups {
  cr_a          {cr_a_valid cr_a_data[*]}
  cr_b          {cr_b_valid cr_b_data[*]}
  apb_inputs    {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}
  apb_outputs   {apb_prdata[*] apb_pready apb_pslverr irq}
  scan_clk_core {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                 scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
  scan_pclk     {scan_in[7] scan_out[7]}
  resets        {rst_core_n presetn}
  held          {scan_en}
  clocks        {clk_core pclk}
}
set group_of {}
dict for {group patterns} $port_groups {
  foreach pattern $patterns {
    set matched [get_ports -quiet $pattern]
    if {[llength $matched] == 0} {
      fail "group $group: no port matches $pattern"
    }
    foreach port $matched {
      set name [get_full_name $port]
      if {[dict exists $group_of $name]} {
        fail "port $name is in groups [dict get $group_of $name] and $group"
      }
      dict set group_of $name $group
    }
  }
}
foreach name [dict keys $ports] {
  if {![dict exists $group_of $name]} {
    fail "port $name is in no group"
  }
}

set data_inputs {}
set outputs {}
dict for {name direction} $ports {
  set group [dict get $group_of $name]
  if {$group in {clocks resets}} {
    continue
  }
  if {$direction eq "input"} {
    lappend data_inputs $name
  } else {
    lappend outputs $name
  }
}
# pin slews that the tolerance covers
# scan_en, held at 0, has no arc in either reading, so its slew (a BUFx2
# driving the enable tree) changes nothing that is compared. A pin over the
# limit is counted as a failure and the comparison still runs, so that the
# log shows what the slew did to the model.
set failures {}
set worst_slew 0.0
set worst_port ""
foreach port [get_ports [dict keys $ports]] {
  if {[get_property $port direction] ne "input" || [dict get $group_of [get_full_name $port]] eq "held"} {
    continue
  }
  set slew [get_property $port slew_max]
  if {$slew > $slew_limit} {
    lappend failures [format "slew at %s %.1f ps, over the %.1f ps that the tolerance covers" \
      [get_full_name $port] $slew $slew_limit]
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_port [get_full_name $port]
  }
}
puts [format "largest slew at an input pin: %.1f ps at %s" $worst_slew $worst_port]

# flat timing, the resets last
set flat_paths [port_paths from [get_ports $data_inputs]]
set flat_paths [dict merge $flat_paths [port_paths to [get_ports $outputs]]]
run_quietly [list read_sdc $reset_constraints]
set flat_paths [dict merge $flat_paths [port_paths from [get_ports {rst_core_n presetn}]]]
puts "flat: [dict size $flat_paths] port paths, [expr {[clock seconds] - $started}] s"

# model reading
run_quietly [list read_verilog $wrapper]
run_quietly [list link_design pvm_wrapper]
set block [get_cells u_pvm]
set library [[[$block liberty_cell] liberty_library] name]
if {$library ne "${design}_$corner" || [llength [get_cells -hierarchical *]] != 1} {
  fail "u_pvm is not the model's cell (library $library)"
}
set model_pins {}
foreach pin [get_pins u_pvm/*] {
  dict set model_pins [get_name $pin] [get_property $pin direction]
}
dict for {name direction} $ports {
  if {![dict exists $model_pins $name] || [dict get $model_pins $name] ne $direction} {
    fail "model pin $name missing or not an $direction"
  }
}
dict for {name direction} $model_pins {
  if {![dict exists $ports $name] && $name ni {VDD VSS}} {
    fail "model pin $name is not a port of the netlist"
  }
}

set view model
run_quietly [list read_sdc $constraints]
set model_paths [port_paths from [get_ports $data_inputs]]
set model_paths [dict merge $model_paths [port_paths to [get_ports $outputs]]]
run_quietly [list read_sdc $reset_constraints]
set model_paths [dict merge $model_paths [port_paths from [get_ports {rst_core_n presetn}]]]
puts "model: $model, [dict size $model_paths] port paths"

# comparison
set rows {}
foreach key [lsort -unique [concat [dict keys $flat_paths] [dict keys $model_paths]]] {
  lassign $key kind port clock output edge
  set group [dict get $group_of $port]
  if {$kind in {max min} && $kind ne $arrival_kind && $group ni {held clocks}} {
    continue
  }
  set row [list $group $kind $clock [expr {$output eq "" ? "" : "to outputs"}]]
  if {![dict exists $rows $row]} {
    dict set rows $row {0 {} {} 0.0 {} 0}
  }
  lassign [dict get $rows $row] count worst_flat worst_model largest largest_port over
  set label [join [concat $kind $port $edge $clock [expr {$output eq "" ? "" : "to $output"}]]]

  if {![dict exists $flat_paths $key] || ![dict exists $model_paths $key]} {
    set reading [expr {[dict exists $flat_paths $key] ? "model" : "flat"}]
    lappend failures "$label: no path in the $reading reading"
    dict set rows $row [list $count $worst_flat $worst_model $largest $largest_port [incr over]]
    continue
  }
  set flat [dict get $flat_paths $key]
  set modelled [dict get $model_paths $key]
  set difference [expr {$modelled - $flat}]
  if {abs($difference) > $tolerance} {
    lappend failures [format "%s: flat %.1f, model %.1f ps" $label $flat $modelled]
    incr over
  }

  set pick tcl::mathfunc::[expr {$kind eq "max" ? "max" : "min"}]
  set worst_flat [expr {$worst_flat eq "" ? $flat : [$pick $worst_flat $flat]}]
  set worst_model [expr {$worst_model eq "" ? $modelled : [$pick $worst_model $modelled]}]
  if {abs($difference) >= abs($largest)} {
    set largest $difference
    set largest_port [expr {$output eq "" ? $port : $output}]
  }
  dict set rows $row [list [incr count] $worst_flat $worst_model $largest $largest_port $over]
}

# groups and kinds that must be present
set expected {
  cr_a setup cr_a hold cr_b setup cr_b hold
  apb_inputs setup apb_inputs hold apb_outputs max apb_outputs min
  scan_clk_core setup scan_clk_core hold scan_clk_core max scan_clk_core min
  scan_pclk setup scan_pclk hold scan_pclk max scan_pclk min
  resets setup resets hold resets max resets min
}
foreach {group kind} $expected {
  if {$kind in {max min} && $kind ne $arrival_kind} {
    continue
  }
  set found 0
  dict for {row values} $rows {
    if {[lrange $row 0 1] eq [list $group $kind] && [lindex $values 0] > 0} {
      set found 1
    }
  }
  if {!$found} {
    lappend failures "group $group has no $kind path in both readings"
  }
}
dict for {row values} $rows {
  if {[lindex $row 0] in {held clocks}} {
    lappend failures "[lindex $row 0] port [lindex $values 4] has a path"
  }
}

foreach failure $failures {
  puts "views: $failure"
}

# table by group and kind
set order [dict keys $port_groups]
set ranked {}
foreach row [dict keys $rows] {
  lassign $row group kind clock path
  lappend ranked [list [lsearch $order $group] [lsearch {setup hold max min} $kind] "$clock $path" $row]
}
set sorted {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $ranked]]] {
  lappend sorted [lindex $entry 3]
}
puts ""
puts "port timing at $corner, model against flat (ps)"
puts [format "%-14s %-6s %-9s %-10s %5s %5s %10s %10s %10s  %s" group kind clock path edges over flat model difference "at port"]
foreach row $sorted {
  lassign $row group kind clock path
  lassign [dict get $rows $row] count worst_flat worst_model largest largest_port over
  if {$count == 0} {
    puts [format "%-14s %-6s %-9s %-10s %5d %5d" $group $kind $clock $path $count $over]
    continue
  }
  puts [format "%-14s %-6s %-9s %-10s %5d %5d %10.1f %10.1f %+10.1f  %s" $group $kind $clock $path $count $over $worst_flat $worst_model $largest $largest_port]
}
puts "setup and hold give the worst slack, $arrival_kind the [expr {$arrival_kind eq "max" ? "latest" : "earliest"}] arrival at the outputs"
puts "run time [expr {[clock seconds] - $started}] s with $threads threads"

if {[llength $failures] > 0} {
  fail "[llength $failures] failed at $corner (port paths off by more than $tolerance ps or missing, pin slews over $slew_limit ps)"
}
puts "views: PASS at $corner, every port path within $tolerance ps of flat timing"
