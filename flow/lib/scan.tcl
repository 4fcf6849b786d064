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
# gated register must see the scan clock, so those pins go to test_mode.
proc open_clock_gates {} {
  set block [ord::get_db_block]
  set test_mode [port_net test_mode]
  set opened 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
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
  puts "clock gates: $opened test enables on test_mode"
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
# ends near its own ports.
proc scan_stitch {chains max_length edge report} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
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

proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} {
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
