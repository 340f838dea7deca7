proc fail {reason} {
  puts stderr "timing model: FAIL $reason"
  exit 1
}

if {[llength $argv] != 3} {
  fail "usage: tclsh scripts/timing_model.tcl written.lib ports.txt model.lib"
}
lassign $argv written_file table_file model_file

# flat port timing
proc measure {key value line} {
  global measured table_file
  if {![string is double -strict $value]} {
    fail "$table_file: unparsed line: $line"
  }
  if {[dict exists $measured $key]} {
    fail "$table_file: a second value for $key"
  }
  dict set measured $key $value
}

set file [open $table_file]
set measured {}
set header {}
foreach line [split [read $file] \n] {
  set words [regexp -all -inline {\S+} $line]
  set first [lindex $words 0]
  set count [llength $words]
  if {$count == 0} {
    continue
  } elseif {$first in {design database parasitics corner delay} && $count == 2 || $first eq "loads" && $count > 1} {
    dict set header $first [lrange $words 1 end]
  } elseif {$first eq "delay" && $count == 7} {
    lassign $words kind pin related edge load value slew
    measure [list cell $pin $related $edge $load] $value $line
    measure [list transition $pin $related $edge $load] $slew $line
  } elseif {$first in {setup hold} && $count == 5} {
    lassign $words kind pin related edge value
    measure [list $kind $pin $related $edge] $value $line
  } else {
    fail "$table_file: unparsed line: $line"
  }
}
close $file
foreach name {design database parasitics corner delay loads} {
  if {![dict exists $header $name]} {
    fail "$table_file has no $name line"
  }
}
set loads [dict get $header loads]
set delay_kind [dict get $header delay]

# Every value of the written model is replaced by a flat one, except the
# clock tree arcs, which give the insertion delay and are kept.
set tables {
  setup_rising      {rise_constraint {setup rise} fall_constraint {setup fall}}
  hold_rising       {rise_constraint {hold rise} fall_constraint {hold fall}}
  rising_edge       {cell_rise {cell rise} cell_fall {cell fall} rise_transition {transition rise} fall_transition {transition fall}}
  combinational     {cell_rise {cell rise} cell_fall {cell fall} rise_transition {transition rise} fall_transition {transition fall}}
  min_clock_tree_path {}
  max_clock_tree_path {}
}

set file [open $written_file]
set lines [split [read $file] \n]
close $file
set used {}
set replaced 0
set result {}
set pin ""
set key ""
foreach line $lines {
  if {[regexp {^(\s*comment\s*:)} $line -> start]} {
    set line "$start \"write_timing_model, port timing replaced by scripts/timing_model.tcl from flat timing ($delay_kind delays) of [dict get $header database] and [dict get $header parasitics]\";"
  } elseif {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^      timing\(\) \{$} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^        related_pin : "([^"]+)";$} $line -> related]} {
  } elseif {[regexp {^        timing_type : (\w+);$} $line -> type]} {
    if {![dict exists $tables $type]} {
      fail "$pin: a timing type that is not rewritten ($type)"
    }
  } elseif {[regexp {^library \((\w+)\) \{$} $line -> library]} {
    if {$library ne "[dict get $header design]_[dict get $header corner]"} {
      fail "$written_file is the library $library, not that of [dict get $header design] at [dict get $header corner]"
    }
  } elseif {[regexp {^        (\w+)\((\w+)\) \{$} $line -> group template]} {
    if {$type eq ""} {
      fail "$pin: a table $group outside a timing arc"
    }
    set key ""
    set groups [dict get $tables $type]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] kind edge
      set key [list $kind $pin $related $edge]
    } elseif {$type ni {min_clock_tree_path max_clock_tree_path}} {
      fail "$pin: an unexpected table $group in a $type arc"
    }
  } elseif {$key ne "" && [regexp {^          index_1\("([^"]+)"\);$} $line -> index]} {
    if {[split [string map {" " ""} $index] ,] ne $loads} {
      fail "$pin: a table index other than the measured loads"
    }
  } elseif {$key ne "" && [regexp {^(          values\(")[^"]+("\);)$} $line -> start end]} {
    if {[lindex $key 0] in {setup hold}} {
      set points [list $key]
    } else {
      set points {}
      foreach load $loads {
        lappend points [concat $key $load]
      }
    }
    set values {}
    foreach point $points {
      if {![dict exists $measured $point]} {
        fail "$pin: no flat value for $point"
      }
      lappend values [format %.5f [dict get $measured $point]]
      dict set used $point 1
    }
    set text [join $values ,]
    set line $start$text$end
    incr replaced
    set key ""
  }
  lappend result $line
}

foreach key [dict keys $measured] {
  if {![dict exists $used $key]} {
    fail "flat value $key has no arc in the written model"
  }
}
if {![info exists library] || $replaced == 0} {
  fail "$written_file has no library or no table to replace"
}

set file [open $model_file w]
puts -nonewline $file [join $result \n]
close $file
puts "timing model: $model_file, $replaced tables from [file tail $table_file]"
