# MEMORY CLOCK GATES

# Each memory has a clock gate of its own, enabled on an access. The gate cell
# may not be resized, and on the memory's clock pin alone it gives about twice
# the clock slew limit, so a buffer beside the pin drives the memory. Gate and
# buffer add their delay to the memory's clock, so the gate hangs on the
# register tree where the memory lands at the arrival of the registers that it
# exchanges data with.

# Returns {gate memory_pin} pairs for every gate whose output clocks a memory.
proc memory_gates {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach term [$net getITerms] {
      if {[string match fakeram* [[[$term getInst] getMaster] getName]]} {
        lappend pairs [list $inst $term]
      }
    }
  }
  return $pairs
}

# Takes the gates off the clock before the tree is built, so that the tree
# builder neither balances them as leaves nor builds a tree behind them.
proc detach_memory_gates {pairs} {
  foreach pair $pairs {
    set term [[lindex $pair 0] findITerm CLK]
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
  }
  puts "memory clock gates: [llength $pairs] off the clock until the tree stands"
}

# Clock pins of the registers that launch the memory's inputs and capture its
# outputs, as full names.
proc memory_partners {memory} {
  set name [get_full_name [get_cells [$memory getName]]]
  set clock_pins {}
  foreach pin [get_pins -quiet $name/* -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start direction] eq "input" && [get_property $start is_register_clock]} {
        lappend clock_pins $start
      }
    }
  }
  foreach pin [get_pins -quiet $name/* -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      set cell [get_cells -of_objects $end]
      foreach clock [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
        lappend clock_pins $clock
      }
    }
  }
  set names [lsort -unique [lmap pin $clock_pins {get_full_name $pin}]]
  if {[llength $names] == 0} {
    error "no registers clocked against memory [$memory getName]"
  }
  return $names
}

# Mean arrival of the partners, late at the slow corner and early at the fast
# one, as flat timing reads them.
proc partner_arrival {partners} {
  set means {}
  foreach property {arrival_max_rise arrival_min_rise} {
    set times {}
    foreach pin $partners {
      set time [get_property [get_pins $pin] $property]
      if {$time ne "" && $time ne "INF" && $time ne "-INF"} {
        lappend times $time
      }
    }
    if {[llength $times] == 0} {
      error "no clock arrival at the partners of [lindex $partners 0]"
    }
    lappend means [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  }
  return $means
}

# The memory pin's offsets from its partners' mean at the slow and fast corners.
proc memory_offsets {memory_pin partners} {
  lassign [partner_arrival $partners] slow fast
  list [expr {[get_property $memory_pin arrival_max_rise] - $slow}] \
    [expr {[get_property $memory_pin arrival_min_rise] - $fast}]
}

proc worst_offset {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}

# Every net of the tree below the root nets that is driven by a buffer, with
# the buffer's location.
proc tree_taps {roots} {
  set taps {}
  set nets $roots
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend nets $output
      # A gate's own delay cell drives one light pin and stays so.
      if {![regexp {^clk_(gate|memory)_delay} [$inst getName]]} {
        lappend taps [list $output $inst]
      }
    }
  }
  return $taps
}

proc output_arrival {inst {property arrival_max_rise}} {
  set pin [get_pins [get_full_name [get_cells [$inst getName]]]/Y]
  return [get_property $pin $property]
}

# Places a buffer beside each memory's clock pin, and the gate beside the
# buffer, then hangs each gate on a tap of the tree within reach of its memory.
proc hang_memory_gates {pairs roots buffer_master halo reach delay_cells} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set taps [tree_taps $roots]
  if {[llength $taps] == 0} {
    error "no clock tree below [lmap net $roots {$net getName}]"
  }
  set index 0
  set placed {}
  foreach pair $pairs {
    lassign $pair gate term
    set memory [$term getInst]
    set pin [$term getBBox]
    set outline [$memory getBBox]
    set pin_y [microns [$pin yMin]]
    if {[$pin xMin] - [$outline xMin] < [$outline xMax] - [$pin xMax]} {
      set buffer_x [expr {[microns [$outline xMin]] - $halo - 2.0}]
      set gate_x [expr {$buffer_x - 3.0}]
    } else {
      set buffer_x [expr {[microns [$outline xMax]] + $halo + 1.0}]
      set gate_x [expr {$buffer_x + 2.0}]
    }
    set buffer [odb::dbInst_create $block $master clk_memory_$index]
    place_on_row $buffer $buffer_x $pin_y
    set net [odb::dbNet_create $block clk_memory_net_$index]
    $term disconnect
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$buffer findITerm Y] connect $net
    $term connect $net
    place_on_row $gate $gate_x $pin_y
    lappend placed $gate $buffer
    incr index
  }
  global_connect
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }

  # A gate and the buffer behind it take about 100 ps at the slow corner and
  # 50 ps at the fast one, until the first tap is measured.
  set memories {}
  set added {100.0 50.0}
  foreach pair $pairs {
    lassign $pair gate term
    set memory [$term getInst]
    lassign [$gate getLocation] gate_x gate_y
    set near {}
    foreach tap $taps {
      lassign [[lindex $tap 1] getLocation] x y
      if {abs($x - $gate_x) + abs($y - $gate_y) <= [ord::microns_to_dbu $reach]} {
        lappend near $tap
      }
    }
    if {[llength $near] == 0} {
      error "no clock tree tap within $reach um of [$gate getName]"
    }
    set memory_pin [get_pins "[get_full_name [get_cells [$memory getName]]]/[[$term getMTerm] getName]"]
    set partners [memory_partners $memory]
    set others [lmap entry $memories {lrange $entry 2 3}]
    lassign [hang_memory_gate $gate $memory_pin $partners $near $delay_cells $added $others] added miss
    lappend memories [list $gate $memory $memory_pin $partners $near $miss]
  }

  # A gate hung later can still move the memories hung before it, through
  # the trunk above its tap. A memory that moved by more than 2 ps and now
  # lies more than 8 ps from its partners is hung again.
  for {set pass 1} {$pass <= 2} {incr pass} {
    set moved 0
    estimate_parasitics -placement
    for {set index 0} {$index < [llength $memories]} {incr index} {
      lassign [lindex $memories $index] gate memory memory_pin partners near miss
      set now [worst_offset [memory_offsets $memory_pin $partners]]
      if {$now <= 8.0 || $now <= $miss + 2.0} {
        continue
      }
      set others [lmap entry [lreplace $memories $index $index] {lrange $entry 2 3}]
      remove_memory_delays $gate
      lassign [hang_memory_gate $gate $memory_pin $partners $near $delay_cells $added $others] added miss
      lset memories $index 5 $miss
      incr moved
    }
    if {$moved == 0} {
      break
    }
  }

  estimate_parasitics -placement
  foreach entry $memories {
    lassign $entry gate memory memory_pin partners
    lassign [partner_arrival $partners] slow fast
    puts [format "memory clock: %s on %s, %.1f ps against %.1f ps slow, %.1f ps against %.1f ps fast, %d registers" \
            [$memory getName] [[tap_net $gate] getName] [get_property $memory_pin arrival_max_rise] $slow \
            [get_property $memory_pin arrival_min_rise] $fast [llength $partners]]
  }
}

# Hangs one gate on the tap that brings its memory's clock pin nearest its
# partners' mean arrival at both corners, then puts up to two delay cells
# ahead of the gate where they bring it nearer. Each round predicts the pin at
# every tap from the delay measured behind the last one (added, slow and
# fast), tries the best untried tap, and the best measured tap is kept. In the
# prediction a late memory counts three times, since it needs hold time on
# every data pin, and an early one a quarter as far as two delay cells can
# take it up. A longer wire to the tap counts at 0.3 ps a micron, since it
# loads the tap's own registers. Returns the delay behind the last tap and the
# memory's worst offset.
proc hang_memory_gate {gate memory_pin partners near delay_cells added others} {
  set wire_weight 0.3
  set delay_reach [expr {2 * [lindex $delay_cells 1]}]
  set clock [$gate findITerm CLK]
  lassign [$gate getLocation] gate_x gate_y
  set tried {}
  set best {}
  set best_score inf
  estimate_parasitics -placement
  if {[$clock getNet] ne "NULL"} {
    set best [$clock getNet]
    set best_score [hang_score $memory_pin $partners $others]
    set added [delay_behind_tap $memory_pin [net_driver $best]]
    lappend tried [$best getName]
  }
  for {set round 1} {$round <= 6} {incr round} {
    lassign [partner_arrival $partners] target_slow target_fast
    set choice {}
    set choice_error inf
    foreach tap $near {
      if {[lsearch -exact $tried [[lindex $tap 0] getName]] >= 0} {
        continue
      }
      lassign [[lindex $tap 1] getLocation] x y
      set distance [microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
      set slow [expr {[output_arrival [lindex $tap 1]] + [lindex $added 0] - $target_slow}]
      set fast [expr {[output_arrival [lindex $tap 1] arrival_min_rise] + [lindex $added 1] - $target_fast}]
      set early [expr {-($slow + $fast) / 2.0}]
      set beyond [expr {max(0.0, $early - $delay_reach)}]
      set error [expr {($early < 0 ? -3.0 * $early : 0.25 * ($early - $beyond) + 3.0 * $beyond) + $wire_weight * $distance}]
      if {$error < $choice_error} {
        set choice $tap
        set choice_error $error
      }
    }
    if {$choice eq ""} {
      break
    }
    lassign $choice tap_net tap_driver
    if {[$clock getNet] ne "NULL"} {
      $clock disconnect
    }
    $clock connect $tap_net
    estimate_parasitics -placement
    set score [hang_score $memory_pin $partners $others]
    set added [delay_behind_tap $memory_pin $tap_driver]
    lappend tried [$tap_net getName]
    if {$score < $best_score} {
      set best $tap_net
      set best_score $score
    }
    if {$score < 5.0} {
      break
    }
  }
  if {[$clock getNet] ne $best} {
    $clock disconnect
    $clock connect $best
  }

  # Delay cells are measured one by one, since a cell ahead of a gate drives
  # the whole wire from the tap and its delay depends on that wire.
  for {set cells 0} {$cells < 2} {incr cells} {
    estimate_parasitics -placement
    if {[tcl::mathop::+ {*}[memory_offsets $memory_pin $partners]] >= 0} {
      break
    }
    set score [hang_score $memory_pin $partners $others]
    set delay [insert_buffer -load_pins [get_pins [get_full_name [get_cells [$gate getName]]]/CLK] \
                 -buffer_cell [lindex $delay_cells 0] -buffer_name clk_memory_delay -net_name clk_memory_delay_net]
    set chosen {}
    foreach cell [dict keys $delay_cells] {
      replace_cell $delay $cell
      estimate_parasitics -placement
      set trial [hang_score $memory_pin $partners $others]
      if {$trial < $score} {
        set chosen $cell
        set score $trial
      }
    }
    if {$chosen eq ""} {
      remove_memory_delays $gate 1
      break
    }
    replace_cell $delay $chosen
  }
  estimate_parasitics -placement
  return [list $added [worst_offset [memory_offsets $memory_pin $partners]]]
}

# A choice is judged by the worst offset among this memory and the others
# hung so far ({memory_pin partners} pairs), since a gate loads the trunk that
# the others hang on. The memory's own offset breaks ties.
proc hang_score {memory_pin partners others} {
  set own [worst_offset [memory_offsets $memory_pin $partners]]
  set worst $own
  foreach other $others {
    set worst [expr {max($worst, [worst_offset [memory_offsets {*}$other]])}]
  }
  return [expr {$worst + 0.1 * $own}]
}

# Delay from a tap's driver to the memory pin, at the slow and fast corners.
proc delay_behind_tap {memory_pin driver} {
  list [expr {[get_property $memory_pin arrival_max_rise] - [output_arrival $driver]}] \
    [expr {[get_property $memory_pin arrival_min_rise] - [output_arrival $driver arrival_min_rise]}]
}

# The net that clocks a memory gate, above its delay cells.
proc tap_net {gate} {
  set net [[$gate findITerm CLK] getNet]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clk_memory_delay* [$driver getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# Takes the delay cells ahead of a gate out, or only the nearest count of them.
proc remove_memory_delays {gate {count 2}} {
  set clock [$gate findITerm CLK]
  for {set removed 0} {$removed < $count} {incr removed} {
    set net [$clock getNet]
    if {$net eq "NULL"} {
      return
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clk_memory_delay* [$driver getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    $clock disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $clock connect $input
  }
}

# INGRESS REGISTERS

# Registers that capture straight from the level's inputs (ports, or the
# outputs of hardened blocks) see hold checks against a minimum input delay
# counted from the mean register arrival. Those that need hold time there move
# to a leaf of their own, hung on an earlier tap of the same gated subtree by
# what they need, as far as their setup slack allows.
# Data inputs of the level: every input but clocks, scan, test and resets.
proc data_inputs {} {
  set ports {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|test_mode|rst|trst|tck|tms|tdi)} [get_full_name $port]]} {
      lappend ports $port
    }
  }
  return $ports
}

proc ingress_clock_pins {sources} {
  set pins {}
  foreach source $sources {
    foreach end [get_fanout -from $source -endpoints_only -flat -levels 4] {
      if {[get_property $end is_register_clock]} {
        continue
      }
      set cell [get_cells -of_objects $end]
      foreach clock [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
        lappend pins [get_full_name $clock]
      }
    }
  }
  return [lsort -unique $pins]
}

# The net at the top of a register's gated subtree: walks up through buffers
# to the output of a clock gate or to a root.
proc subtree_root {net} {
  while 1 {
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

proc finite {value} {
  return [expr {$value ne "" && [string is double -strict $value] && abs($value) < 1e20}]
}

proc driver_arrival {inst corner} {
  set property [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
  set name [get_full_name [get_cells [$inst getName]]]
  foreach pin [get_pins -quiet $name/* -filter "direction == output"] {
    return [get_property $pin $property]
  }
  error "no output on [$inst getName]"
}

# Clock gates that mostly serve ingress registers hang on an earlier tap of
# the tree, so that their registers come to the reference register's
# arrival. The shift is limited by the registers' setup slack and by the hold
# slack of the paths that they start, scan aside, since the chains are
# stitched again afterwards.
proc hang_ingress_gates {pins reference hold_margin setup_margin reach} {
  set block [ord::get_db_block]
  set ingress [dict create]
  foreach pin $pins {
    dict set ingress $pin 1
  }
  set target [get_property $reference arrival_max_rise]
  set gates [dict create]
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set root [subtree_root [[$inst findITerm CLK] getNet]]
    foreach term [$root getITerms] {
      if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
        dict set gates [[$term getInst] getName] [$term getInst]
      }
    }
  }

  set moved 0
  set registers 0
  dict for {name gate} $gates {
    set below [gate_clock_pins $gate]
    set inside [llength [lmap pin $below {expr {[dict exists $ingress $pin] ? 1 : [continue]}}]]
    if {$inside * 2 < [llength $below]} {
      continue
    }
    set latest [tcl::mathfunc::max {*}[lmap pin $below {get_property [get_pins $pin] arrival_max_rise}]]
    set need [expr {$latest - $target}]
    set spare inf
    foreach pin $below {
      set cell [get_full_name [get_cells -of_objects [get_pins $pin]]]
      set setup [get_property [get_pins $cell/D] slack_max]
      if {[finite $setup]} {
        set spare [expr {min($spare, $setup - $setup_margin)}]
      }
      foreach output [get_pins -quiet $cell/* -filter "direction == output"] {
        foreach end [get_fanout -from $output -endpoints_only -flat] {
          if {[string match */SI [get_full_name $end]] || [get_property $end is_register_clock]} {
            continue
          }
          set hold [get_property $end slack_min]
          if {[finite $hold]} {
            set spare [expr {min($spare, $hold - $hold_margin)}]
          }
        }
      }
    }
    set shift [expr {min($need, $spare)}]
    if {$shift < 10.0} {
      puts [format "ingress gate %s: %d registers, need %.1f ps, spare %.1f ps, kept" $name [llength $below] $need $spare]
      continue
    }

    set clock [$gate findITerm CLK]
    set pin [get_pins [get_full_name [get_cells [$gate getName]]]/CLK]
    set now [get_property $pin arrival_max_rise]
    set wanted [expr {$now - $shift}]
    lassign [$gate getLocation] gate_x gate_y
    set best {}
    set best_error inf
    foreach tap [tree_taps [list [subtree_root [$clock getNet]]]] {
      lassign [[lindex $tap 1] getLocation] x y
      if {abs($x - $gate_x) + abs($y - $gate_y) > [ord::microns_to_dbu $reach]} {
        continue
      }
      set early [expr {$wanted - [output_arrival [lindex $tap 1]]}]
      set error [expr {$early > 0 ? 2.0 * $early : -$early}]
      if {$error < $best_error} {
        set best $tap
        set best_error $error
      }
    }
    if {$best eq "" || [lindex $best 0] eq [$clock getNet]} {
      continue
    }
    $clock disconnect
    $clock connect [lindex $best 0]
    estimate_parasitics -placement
    puts [format "ingress gate %s: %d registers, need %.1f ps, spare %.1f ps, clock %.1f ps, was %.1f" \
            $name [llength $below] $need $spare [get_property $pin arrival_max_rise] $now]
    incr moved
    incr registers [llength $below]
  }
  puts "ingress gates: $moved moved with $registers registers"
}

# Register clock pins behind a clock gate, as full names.
proc gate_clock_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set kind [[$inst getMaster] getName]
      if {[string match BUF* $kind]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $kind]} {
        lappend pins [get_full_name [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]]
      }
    }
  }
  return $pins
}
