set database $::env(SCAN_DB)
set out $::env(SCAN_OUT)

read_db $database
set block [ord::get_db_block]
write_verilog $out/netlist.v

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock port behind a clock pin, through clock gates and buffers
set clock_ports [dict create]
proc clock_port {net} {
  global clock_ports
  set key [$net getName]
  if {[dict exists $clock_ports $key]} {
    return [dict get $clock_ports $key]
  }
  set port none
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  set driver [driver_of $net]
  if {$port eq "none" && $driver ne ""} {
    set inst [$driver getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set port [clock_port [$input getNet]]
        break
      }
    }
  }
  dict set clock_ports $key $port
  return $port
}

# Each chain is walked back from its scan_out port. Buffers and inverters
# that repair may have put on a chain net are passed, and inverters counted.
set map [open $out/chains.txt w]
set order [open $out/chain_order.txt w]
set problems 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set flops 0
  set inverters 0
  set buffers 0
  set last ""
  set clocks {}
  set status "open at scan_out\[$chain\]"
  set visited [dict create]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    set source ""
    foreach bterm $bterms {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [$bterm getName]
      }
    }
    if {$source ne ""} {
      set status [expr {$source eq "scan_in\[$chain\]" ? "closed" : "ends at $source"}]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set status "net [$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $visited [$inst getName]]} {
      set status "loop at [$inst getName]"
      break
    }
    dict set visited [$inst getName] 1
    if {[string match SDFH* $master] && [$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
      incr flops
      puts $order "$chain $flops [$inst getName]"
      if {$last eq ""} {
        set last [$inst getName]
      }
      set clock_net [[$inst findITerm CLK] getNet]
      set clock [expr {$clock_net eq "NULL" ? "none" : [clock_port $clock_net]}]
      if {[lsearch -exact $clocks $clock] < 0} {
        lappend clocks $clock
      }
      set net [[$inst findITerm SI] getNet]
      set status "open at the SI pin of [$inst getName]"
    } elseif {[regexp {^(BUF|HB)} $master]} {
      incr buffers
      set net [[$inst findITerm A] getNet]
      set status "open at the input of [$inst getName]"
    } elseif {[regexp {^INV} $master]} {
      incr inverters
      set net [[$inst findITerm A] getNet]
      set status "open at the input of [$inst getName]"
    } else {
      set status "reaches [$inst getName] ($master, pin [[$driver getMTerm] getName])"
      break
    }
  }
  if {$status ne "closed"} {
    incr problems
  }
  set clocks [expr {[llength $clocks] ? [join [lsort $clocks] ,] : "none"}]
  puts $map "$chain $flops $inverters $buffers $clocks {$status} {$last}"
  puts "scan map: chain $chain, $flops flops on $clocks, $inverters inverters, $buffers buffers, $status"
}
close $map
close $order

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    incr plain_flops
  }
}
puts "scan map: $scan_flops scan flops, $plain_flops other flops and latches, [llength [$block getInsts]] instances"
set totals [open $out/totals.txt w]
puts $totals "$scan_flops $plain_flops $problems"
close $totals
