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
