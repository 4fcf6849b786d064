read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set faults 0

proc fault {message} {
  global faults
  puts "FAULT $message"
  incr faults
}

# PARTITION CHAINS
# At the top, a chain that enters a partition goes on from the partition's
# output of the same chain, with the length and inversion of its own table.
set inner [dict create]
if {[info exists ::env(PART_CHAINS)]} {
  set channel [open $::env(PART_CHAINS)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) length (\d+) inverted ([01])} $line -> chain length inverted]} {
      dict set inner $chain [list $length $inverted]
    }
  }
  close $channel
}

# Scan loads of a net, through buffers and inverters: flop scan inputs,
# partition scan inputs and scan_out ports, each with its inversion.
proc scan_loads {net inverted} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$term getMTerm] getName]
    if {[$master isBlock]} {
      if {[regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
        lappend loads [list partition $inverted $inst $chain]
      }
    } elseif {[string match SDFH* $cell]} {
      if {$pin eq "SI"} {
        lappend loads [list flop $inverted $inst]
      }
    } elseif {[regexp {^(BUF|HB)} $cell] || [regexp {^(INV|CKINV)} $cell]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set flip [regexp {^(INV|CKINV)} $cell]
        lappend loads {*}[scan_loads $output [expr {$inverted ^ $flip}]]
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$port getName] -> chain]} {
      lappend loads [list port $inverted $chain]
    }
  }
  return $loads
}

# TRACE
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  fault "no scan_in ports"
}

set placed [dict create]
set lengths {}
set table {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inverted 0
  set through {}
  set last "scan_in\[$chain\]"
  while {1} {
    if {$net eq "NULL"} {
      fault "chain $chain: $last drives no net"
      break
    }
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1} {
      fault "chain $chain: $last drives [llength $loads] scan inputs after $length stages"
      break
    }
    set load [lindex $loads 0]
    lassign $load kind inverted
    if {$kind eq "port"} {
      set end [lindex $load 2]
      if {$end != $chain} {
        fault "chain $chain ends at scan_out\[$end\]"
      }
      break
    }
    set inst [lindex $load 2]
    set last [$inst getName]
    if {$kind eq "partition"} {
      append last "/scan_in\[[lindex $load 3]\]"
    }
    if {[dict exists $placed $last]} {
      fault "chain $chain: $last is reached twice"
      break
    }
    dict set placed $last $chain
    if {$kind eq "flop"} {
      incr length
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm QN] getNet]
    } else {
      set inner_chain [lindex $load 3]
      if {![dict exists $inner $inner_chain]} {
        fault "chain $chain enters $last chain $inner_chain, which has no table"
        break
      }
      lassign [dict get $inner $inner_chain] inner_length inner_inverted
      incr length $inner_length
      set inverted [expr {$inverted ^ $inner_inverted}]
      lappend through $last
      set net [[$inst findITerm "scan_out\[$inner_chain\]"] getNet]
    }
  }
  lappend lengths $length
  set line "chain $chain length $length inverted $inverted"
  if {[llength $through] > 0} {
    append line " through [join $through { }]"
  }
  lappend table $line
  puts $line
}

# EVERY SCAN FLOP ON A CHAIN
# Spare flops, whose names start with spare_, stay off the chains.
set flops 0
set spares 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    if {[dict exists $placed [$inst getName]]} {
      fault "spare [$inst getName] is on chain [dict get $placed [$inst getName]]"
    }
    continue
  }
  incr flops
  if {![dict exists $placed [$inst getName]]} {
    fault "[$inst getName] is on no chain"
  }
}

if {$chains > 0} {
  puts "scan chains: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] stages, $flops scan flops of the block's own, $spares spare scan flops off the chains"
}
if {$faults > 0} {
  puts "scan chains: $faults faults"
  exit 1
}

set channel [open $::env(CHAINS) w]
puts $channel [join $table \n]
close $channel
write_verilog $::env(NETLIST)
