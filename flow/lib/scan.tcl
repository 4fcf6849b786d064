# SCAN SWAP

# Every DFFHQN outside the excluded set becomes the SDFH of the same drive and
# threshold voltage. SDFH has the pins of DFFHQN plus SE and SI, so the
# connections carry over and SI stays open until the chains are stitched.
proc scan_swap {excluded} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $excluded $name]} {
      incr kept
      continue
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  global_connect
  puts "scan swap: $swapped flops swapped, $kept kept"
}

# Synthesis ties the test enable of inferred clock gates low. In shift mode every
# gated register must see the scan clock, so those pins go to test_mode. A
# memory's own gate keeps its test enable low: the memory holds no scan flop,
# and it is clocked only on an access in every mode.
proc open_clock_gates {} {
  set block [ord::get_db_block]
  set test_mode [port_net test_mode]
  set opened 0
  set memory_gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[drives_memory $inst]} {
      incr memory_gates
      continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq "NULL" || [tied_low $net]} {
      if {$net ne "NULL"} {
        $enable disconnect
      }
      $enable connect $test_mode
      incr opened
    }
  }
  remove_idle_ties
  puts "clock gates: $opened test enables on test_mode, $memory_gates memory gates left as built"
}

proc drives_memory {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[string match fakeram* [[[$term getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Flops that shift must not take: those on the excluded clocks and those that
# match a name pattern (synchronizer stages).
proc scan_exclusions {clocks patterns} {
  set excluded {}
  foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      continue
    }
    foreach cell [all_registers -clock $clock -cells] {
      dict set excluded [[sta::sta_to_db_inst $cell] getName] $clock
    }
  }
  foreach pattern $patterns {
    set matched 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]]} {
        dict set excluded [$inst getName] $pattern
        incr matched
      }
    }
    if {$matched == 0} {
      error "scan exclusion $pattern matches no instance"
    }
  }
  return $excluded
}

# SCAN STITCH

# The flops are cut into equal strips across the scan port edge, one strip a
# chain, matched to the ports in the order they stand on the edge. A chain runs
# out along one half of its strip and back along the other, so it starts and
# ends near its own ports. Spare flops stay off the chains.
proc scan_stitch {chains max_length edge report} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$edge eq "east"} {
        lappend flops [list $inst $y [expr {[$die xMax] - $x}]]
      } else {
        lappend flops [list $inst $x [expr {[$die yMax] - $y}]]
      }
    }
  }
  set count [llength $flops]
  set longest [expr {($count + $chains - 1) / $chains}]
  # The floorplan check fails on a long chain; placement goes on so that
  # timing can still be judged.
  if {$longest > $max_length} {
    puts "scan stitch: $count flops give chains of $longest, over $max_length"
  }

  # ports along the edge
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set position [expr {$edge eq "east" ? [$box yMin] : [$box xMin]}]
    lappend order [list $chain $position]
  }
  set order [lsort -integer -index 1 $order]

  set flops [lsort -integer -index 1 $flops]
  set first 0
  set lengths {}
  set file [open $report w]
  for {set strip 0} {$strip < $chains} {incr strip} {
    set chain [lindex $order $strip 0]
    set length [expr {$count / $chains + ($strip < $count % $chains)}]
    set members [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    set half [expr {$length / 2}]
    set outward [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set path {}
    foreach flop [concat $outward $inward] {
      lappend path [lindex $flop 0]
    }
    link_chain $chain $path
    lappend lengths $length
    puts $file "chain $chain length $length first [[lindex $path 0] getName] last [[lindex $path end] getName]"
  }
  close $file
  remove_idle_ties
  global_connect
  puts "scan stitch: $count flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}

# SDFH has no Q output, so each flop hands QN to the next scan input and the
# data is inverted at every stage of a chain.
proc link_chain {chain path} {
  set block [ord::get_db_block]
  set source [port_net "scan_in\[$chain\]"]
  foreach flop $path {
    [$flop findITerm SI] connect $source
    set source [output_net $flop QN]
  }

  # A buffer drives the port, so the last flop keeps its own load.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set sink [free_output $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $sink
  lassign [[lindex $path end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# NETS

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

# Takes the constant driver off an output port and returns a net for the port alone.
proc free_output {port} {
  set block [ord::get_db_block]
  set net [$port getNet]
  set drivers {}
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [$term getInst]
    } else {
      incr loads
    }
  }
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if {$loads == 0 && [llength [$net getBTerms]] == 1 && [regexp {^(TIE|BUF)} $master]} {
      odb::dbInst_destroy $driver
    } else {
      set name [$port getName]
      $port disconnect
      $net rename "[$net getName]_tie"
      set net [odb::dbNet_create $block $name]
      $port connect $net
      break
    }
  }
  return $net
}

proc tied_low {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match TIELO* [[[$term getInst] getMaster] getName]]} {
      return 1
    }
  }
  return [expr {[$net getSigType] eq "GROUND"}]
}

# Spare groups keep their tie cells and buffers, whose outputs are open.
proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master] || [is_spare $inst]} {
      continue
    }
    set used 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {[$term isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        }
      }
    }
    if {!$used && ([string match TIE* $master] || [tied_input $inst])} {
      odb::dbInst_destroy $inst
    }
  }
}

proc tied_input {inst} {
  set net [[$inst findITerm A] getNet]
  return [expr {$net ne "NULL" && [tied_low $net]}]
}

# SCAN RESTITCH

# Once the clock tree stands, the chains are stitched again along its leaves:
# neighbours in a chain share a leaf wherever they can, so that shift paths
# need no hold buffers between leaves that arrive apart. The leaves are taken
# in order across the scan port edge and cut into chains of equal length, and
# each chain runs out and back over its leaves, so that it starts and ends near
# its own ports. Spare flops stay off the chains.
proc scan_restitch {chains max_length edge report} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set groups [dict create]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$edge eq "east"} {
      set flop [list $inst $y [expr {[$die xMax] - $x}]]
    } else {
      set flop [list $inst $x [expr {[$die yMax] - $y}]]
    }
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend groups [$leaf getName] $flop
    incr count
  }

  # leaves across the edge
  set leaves {}
  dict for {leaf members} $groups {
    set along [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
    set depth [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]] / [llength $members]}]
    lappend leaves [list $leaf $along $depth [lsort -integer -index 2 $members]]
  }
  set leaves [lsort -integer -index 1 $leaves]

  # ports along the edge
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set position [expr {$edge eq "east" ? [$box yMin] : [$box xMin]}]
    lappend order [list $chain $position]
  }
  set order [lsort -integer -index 1 $order]

  # chains of equal length, cut from the leaves in order
  set queue {}
  foreach leaf $leaves {
    foreach flop [lindex $leaf 3] {
      lappend queue [list {*}$flop [lindex $leaf 0] [lindex $leaf 1] [lindex $leaf 2]]
    }
  }
  set first 0
  set lengths {}
  set crossings_total 0
  set file [open $report w]
  for {set strip 0} {$strip < $chains} {incr strip} {
    set chain [lindex $order $strip 0]
    set length [expr {$count / $chains + ($strip < $count % $chains)}]
    set members [lrange $queue $first [expr {$first + $length - 1}]]
    incr first $length

    # out over the leaves of the lower half of the strip, back over the rest
    set parts [dict create]
    foreach flop $members {
      dict lappend parts [lindex $flop 3] $flop
    }
    set pieces {}
    dict for {leaf flops} $parts {
      lappend pieces [list $leaf [lindex $flops 0 4] [lindex $flops 0 5] $flops]
    }
    set pieces [lsort -integer -index 1 $pieces]
    set half [expr {([llength $pieces] + 1) / 2}]
    set outward [lsort -integer -index 2 [lrange $pieces 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 2 [lrange $pieces $half end]]
    set path {}
    foreach piece $outward {
      foreach flop [lsort -integer -index 2 [lindex $piece 3]] {
        lappend path [lindex $flop 0]
      }
    }
    foreach piece $inward {
      foreach flop [lsort -integer -decreasing -index 2 [lindex $piece 3]] {
        lappend path [lindex $flop 0]
      }
    }
    relink_chain $chain $path
    lappend lengths $length
    set crossings [expr {[llength $pieces] - 1}]
    incr crossings_total $crossings
    puts $file "chain $chain length $length leaves [llength $pieces] first [[lindex $path 0] getName] last [[lindex $path end] getName]"
  }
  close $file
  remove_unread_scan_nets
  global_connect
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest > $max_length} {
    puts "scan restitch: chains of $longest, over $max_length"
  }
  puts "scan restitch: $count flops on [dict size $groups] leaves in $chains chains of [tcl::mathfunc::min {*}$lengths] to $longest, $crossings_total steps between leaves"
}

# Hands each flop's QN to the next scan input again, and the last to the
# chain's port buffer.
proc relink_chain {chain path} {
  set block [ord::get_db_block]
  set source [port_buffered_net "scan_in\[$chain\]"]
  foreach flop $path {
    set term [$flop findITerm SI]
    set old [$term getNet]
    if {$old ne "NULL" && $old ne $source} {
      $term disconnect
    }
    if {[$term getNet] eq "NULL"} {
      $term connect $source
    }
    set source [output_net $flop QN]
  }
  # Timing repair may have removed the port buffer and let a flop drive the
  # port, in which case a new one takes the flop's place.
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$buffer eq "NULL"} {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach term [$port_net getITerms] {
      if {[$term isOutputSignal]} {
        $term disconnect
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $port_net
  }
  set term [$buffer findITerm A]
  set old [$term getNet]
  if {$old ne $source} {
    # Timing repair may also have hung logic on the port's path, from this
    # buffer to the port. That logic goes back to the net that the buffer
    # copied, which keeps its value.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set path_insts [list $buffer]
    set path_nets {}
    set net [$port getNet]
    while 1 {
      lappend path_nets $net
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || $driver eq $buffer} {
        break
      }
      set master [[$driver getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV)} $master]} {
        error "scan_out\[$chain\] is driven by [$driver getName], not through buffers or inverters from scan_out_buffer_$chain"
      }
      lappend path_insts $driver
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne $buffer} {
      error "scan_out\[$chain\] is not reached from scan_out_buffer_$chain"
    }
    # Repair may put inverter pairs on the path. A load between the two of
    # a pair reads the complement, which no other net carries.
    set inverted {}
    set parity 0
    foreach net [lreverse $path_nets] {
      lappend inverted $parity
      foreach candidate [$net getITerms] {
        if {[$candidate isInputSignal] && [regexp {^(INV|CKINV)} [[[$candidate getInst] getMaster] getName]] \
              && [$candidate getInst] in $path_insts} {
          set parity [expr {1 - $parity}]
        }
      }
    }
    set inverted [lreverse $inverted]
    foreach net $path_nets odd $inverted {
      foreach load [$net getITerms] {
        if {[$load getInst] in $path_insts || ![$load isInputSignal]} {
          continue
        }
        if {$old eq "NULL"} {
          error "scan_out_buffer_$chain drives [[$load getInst] getName] and copies no net"
        }
        if {$odd} {
          error "[[$load getInst] getName] reads the complement inside an inverter pair of scan_out\[$chain\]"
        }
        $load disconnect
        $load connect $old
        puts "scan restitch: [[$load getInst] getName] moved off the path of scan_out\[$chain\]"
      }
    }
    if {$old ne "NULL"} {
      $term disconnect
    }
    $term connect $source
  }
  lassign [[lindex $path end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# The net behind an input port's own buffer, where placement gave it one, so
# that a chain stitched again keeps the port buffer.
proc port_buffered_net {name} {
  set net [port_net $name]
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [regexp {^input\d+$} [$inst getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Buffers that placement put on the old scan nets, and the flops' own scan
# output nets, are removed once nothing reads them. Spare buffers stay.
proc remove_unread_scan_nets {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [is_spare $inst]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    }
  }
  set nets 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr nets
    }
  }
  puts "scan restitch: $removed unread buffers and $nets unread flop outputs removed"
}
