# clock port behind a register's clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ASAP7 scan flops have QN only, like the plain flops that synthesis maps to,
# so each flop is replaced in place with D, CLK and QN kept. scan_replace does
# not work on this kit.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $master_name -> plain suffix]} {
      continue
    }
    set scan_master [$db findMaster [dict get $::scan_swap $plain]$suffix]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr count
  }
  puts "scan: $count flops replaced"
}

# chains are cut from the placed flops of each clock domain in slices along
# the core length, with equal counts, and run up the west half of a slice and
# down its east half in rows, so each chain starts and ends at the south edge.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round(4 * $::row_height * $dbu)}]

  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $::scan_chains $clock]} {
      error "scan flop [$inst getName] on clock '$clock' has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $x $y $inst]
  }

  dict for {clock chains} $::scan_chains {
    set flops [lsort -integer -index 0 [dict get $domains $clock]]
    set count [llength $flops]
    set slices [llength $chains]
    for {set slice 0} {$slice < $slices} {incr slice} {
      set first [expr {$slice * $count / $slices}]
      set last [expr {($slice + 1) * $count / $slices - 1}]
      set members [lrange $flops $first $last]
      set half [expr {[llength $members] / 2}]

      set order {}
      foreach {column direction} [list [lrange $members 0 [expr {$half - 1}]] up \
                                       [lrange $members $half end] down] {
        set rows {}
        foreach flop $column {
          lassign $flop x y inst
          dict lappend rows [expr {$y / $band}] $flop
        }
        set row_keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} {
          set row_keys [lreverse $row_keys]
        }
        set east 1
        foreach key $row_keys {
          set row [lsort -integer -index 0 [dict get $rows $key]]
          if {!$east} {
            set row [lreverse $row]
          }
          foreach flop $row {
            lappend order [lindex $flop 2]
          }
          set east [expr {!$east}]
        }
      }

      # a synchronizer's first stage may not end a chain
      set tail [llength $order]
      while {[string match *stage1* [[lindex $order [expr {$tail - 1}]] getName]]} {
        incr tail -1
      }
      if {$tail < [llength $order]} {
        set moved [lindex $order [expr {$tail - 1}]]
        set order [linsert [lreplace $order [expr {$tail - 1}] [expr {$tail - 1}]] end $moved]
      }

      set chain [lindex $chains $slice]
      set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
      }
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan"]
          [$inst findITerm QN] connect $previous
        }
      }

      # the RTL ties the scan outputs low, through a buffer each
      set port [$block findBTerm "scan_out\[$chain\]"]
      set net [$port getNet]
      $port disconnect
      while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set input [$driver findITerm A]
        set upstream NULL
        if {$input ne "NULL"} {
          set upstream [$input getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
      }
      $port connect $previous
      puts "scan: chain $chain on $clock, [llength $order] flops"
    }
  }
}
