# CONSTRAINTS

# Reads the SDC and keeps what it printed, so that a name matching nothing can
# stop the flow later.
proc read_constraints {sdc} {
  tee -variable ::sdc_messages [list read_sdc $sdc]
}

proc check_constraints {} {
  set faults 0
  foreach line [split $::sdc_messages \n] {
    if {[regexp -nocase {warning|error} $line]} {
      puts "constraint fault: $line"
      incr faults
    }
  }
  tee -variable setup_messages { check_setup -unconstrained_endpoints -verbose }
  foreach line [split $setup_messages \n] {
    if {[regexp -nocase {unconstrained} $line]} {
      puts "constraint fault: $line"
      incr faults
    }
  }
  return $faults
}

# MACROS

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
      puts "macro fault: $name is $status"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro fault: $name lies outside the core"
      incr faults
    }
    foreach {other left bottom right top} $boxes {
      if {[$box xMin] < $right && [$box xMax] > $left &&
          [$box yMin] < $top && [$box yMax] > $bottom} {
        puts "macro fault: $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $faults
}

# SUPPLIES

proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "supply fault: [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
        incr faults
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      puts "supply fault: $net $message"
      incr faults
    }
  }
  return $faults
}

proc check_flow_rules {} {
  set faults [expr {[check_constraints] + [check_macros] + [check_supplies]}]
  if {$faults > 0} {
    error "flow rules: $faults faults"
  }
  puts "flow rules: clean"
}

# PORT REGISTERS
# Registers on the level's port paths must sit within limit ps of the mean
# clock arrival of the level's registers, late at the slow corner and early at
# the fast one. Memories and partitions are left out.
proc check_port_registers {inputs outputs limit} {
  set ports {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    foreach candidate [get_pins -of_objects $cell] {
      if {[get_property $candidate is_register_clock]} {
        dict set ports [get_full_name $candidate] $candidate
      }
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock] && ![get_property [get_cells -of_objects $pin] is_macro]} {
      dict set ports [get_full_name $pin] $pin
    }
  }
  set registers {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend registers $pin
    }
  }
  if {[dict size $ports] == 0 || [llength $registers] == 0} {
    error "port registers: [dict size $ports] port registers and [llength $registers] registers found"
  }
  set failed 0
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set total 0.0
    foreach pin $registers {
      set total [expr {$total + [get_property $pin $property]}]
    }
    set mean [expr {$total / [llength $registers]}]
    set worst 0.0
    set worst_pin ""
    foreach pin [dict values $ports] {
      set offset [expr {abs([get_property $pin $property] - $mean)}]
      if {$offset >= $worst} {
        set worst $offset
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "port registers %s: %.1f ps from the mean of %d registers at worst, %d port registers (limit %.1f), %s" \
      $corner $worst [llength $registers] [dict size $ports] $limit $worst_pin]
    if {$worst > $limit} {
      set failed 1
    }
  }
  if {$failed} {
    error "port registers lie more than $limit ps from the mean clock arrival"
  }
}
