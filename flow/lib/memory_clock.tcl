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

# Mean late arrival, at the slow corner, of the registers that launch the
# memory's inputs and capture its outputs.
proc memory_partner_arrival {memory} {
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
  set times {}
  foreach pin [lsort -unique [lmap pin $clock_pins {get_full_name $pin}]] {
    set time [get_property [get_pins $pin] arrival_max_rise]
    if {$time ne "" && $time ne "INF" && $time ne "-INF"} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    error "no registers clocked against memory [$memory getName]"
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] [llength $times]]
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

proc output_arrival {inst} {
  set pin [get_pins [get_full_name [get_cells [$inst getName]]]/Y]
  return [get_property $pin arrival_max_rise]
}

# Places a buffer beside each memory's clock pin, and the gate beside the
# buffer, then hangs the gate on the tap of the tree (among those within reach
# of the memory) whose arrival brings the memory pin to its partners' mean. A
# memory late against its partners needs hold time on every data pin, so
# lateness counts three times, and earliness a quarter as far as two delay
# cells ahead of the gate can take it up. A longer wire to the tap counts at
# 0.3 ps a micron, since it loads the tap's own registers.
proc hang_memory_gates {pairs roots buffer_master halo reach delay_cells} {
  set wire_weight 0.3
  set delay_reach [expr {2 * [lindex $delay_cells 1]}]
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

    set clock [$gate findITerm CLK]
    set memory_pin [get_pins "[get_full_name [get_cells [$memory getName]]]/[[$term getMTerm] getName]"]
    estimate_parasitics -placement
    lassign [memory_partner_arrival $memory] target partners
    set added 45.0
    set tried {}
    for {set round 1} {$round <= 4} {incr round} {
      set best {}
      set best_error inf
      foreach tap $near {
        lassign [[lindex $tap 1] getLocation] x y
        set distance [microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
        set early [expr {$target - [output_arrival [lindex $tap 1]] - $added}]
        set beyond [expr {max(0.0, $early - $delay_reach)}]
        set error [expr {($early < 0 ? -3.0 * $early : 0.25 * ($early - $beyond) + 3.0 * $beyond) + $wire_weight * $distance}]
        if {$error < $best_error} {
          set best $tap
          set best_error $error
        }
      }
      set tap_net [lindex $best 0]
      if {[$clock getNet] ne "NULL"} {
        $clock disconnect
      }
      $clock connect $tap_net
      estimate_parasitics -placement
      set arrival [get_property $memory_pin arrival_max_rise]
      set added [expr {$arrival - [output_arrival [lindex $best 1]]}]
      if {[lsearch -exact $tried [$tap_net getName]] >= 0 || abs($arrival - $target) < 5.0} {
        break
      }
      lappend tried [$tap_net getName]
    }
    for {set cells 0} {$cells < 2} {incr cells} {
      set lack [expr {$target - $arrival}]
      set chosen {}
      foreach {cell delay} $delay_cells {
        if {$delay <= $lack + 4.0} {
          set chosen $cell
          break
        }
      }
      if {$chosen eq ""} {
        break
      }
      insert_buffer -load_pins [get_pins [get_full_name [get_cells [$gate getName]]]/CLK] -buffer_cell $chosen \
        -buffer_name clk_memory_delay -net_name clk_memory_delay_net
      estimate_parasitics -placement
      set arrival [get_property $memory_pin arrival_max_rise]
    }
    puts [format "memory clock: %s on %s, %.1f ps against %.1f ps for %d registers" \
            [$memory getName] [$tap_net getName] $arrival $target $partners]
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
