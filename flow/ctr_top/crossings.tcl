# CLOCK DOMAIN CROSSINGS
# The TAP runs on tck and the rest of the top on the core clock. Every path
# between them, and the reset pin's path into its synchronizer, is a crossing
# without a timing window.

proc db_inst {cell} {
  return [sta::sta_to_db_inst $cell]
}

proc is_port_object {object} {
  set name [get_full_name $object]
  return [expr {[llength [get_ports -quiet $name]] == 1 && [llength [get_cells -quiet $name]] == 0}]
}

proc in_tap {cell} {
  return [string match u_tap.* [get_full_name $cell]]
}

proc register_output_pins {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

proc register_data_pin {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[string match */D [get_full_name $pin]]} {
      return $pin
    }
  }
  error "crossings: [get_full_name $cell] has no D pin"
}

# Each crossing as a list of its launching object (a register or a port), its
# capturing register and the nets between them.
proc crossing_paths {} {
  set pairs {}
  set tap_registers [get_cells -hierarchical u_tap.* -filter "is_sequential == true"]
  foreach register $tap_registers {
    foreach end [get_fanout -from [register_output_pins $register] -endpoints_only -flat] {
      set cell [get_cells -of_objects $end -quiet]
      if {[llength $cell] == 1 && ![in_tap $cell] && [get_property $cell is_sequential]} {
        lappend pairs [list $register $cell]
      }
    }
    foreach start [get_fanin -to [register_data_pin $register] -startpoints_only -flat] {
      set cell [get_cells -of_objects $start -quiet]
      if {[llength $cell] == 1 && ![in_tap $cell] && [get_property $cell is_sequential]} {
        lappend pairs [list $cell $register]
      }
    }
  }
  foreach end [get_fanout -from [get_ports rst_n] -endpoints_only -flat] {
    set cell [get_cells -of_objects $end -quiet]
    if {[llength $cell] == 1 && [get_property $cell is_sequential]} {
      lappend pairs [list [get_ports rst_n] $cell]
    }
  }

  set crossings {}
  foreach pair [lsort -unique $pairs] {
    lassign $pair launch capture
    if {[is_port_object $launch]} {
      set from $launch
    } else {
      set from [register_output_pins $launch]
    }
    set downstream [get_fanout -from $from -flat]
    set upstream [get_fanin -to [register_data_pin $capture] -flat]
    set nets {}
    foreach pin $upstream {
      if {$pin in $downstream} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1} {
          lappend nets [sta::sta_to_db_net $net]
        }
      }
    }
    lappend crossings [list $launch $capture [lsort -unique $nets]]
  }
  return $crossings
}

proc crossing_nets {crossings} {
  set nets {}
  foreach crossing $crossings {
    lappend nets {*}[lindex $crossing 2]
  }
  return [lsort -unique $nets]
}

# The first flop of each synchronizer stands beside its launching register,
# or beside the reset pin, so that the untimed wire is a few microns long.
# Both are fixed there.
proc place_synchronizers {crossings patterns limit} {
  set block [ord::get_db_block]
  set moved {}
  foreach crossing $crossings {
    lassign $crossing launch capture
    set name [get_full_name $capture]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    set flop [db_inst $capture]
    if {[is_port_object $launch]} {
      set pin [lindex [[$block findBTerm [get_full_name $launch]] getBPins] 0]
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set anchor ""
    } else {
      set anchor [db_inst $launch]
      lassign [$anchor getLocation] x y
      set x [expr {$x + [[$anchor getMaster] getWidth]}]
    }
    # A pin lies on the die's edge, outside the rows.
    set core [$block getCoreArea]
    set inset [expr {2 * [$block getDbUnitsPerMicron]}]
    set x [expr {max([$core xMin] + $inset, min($x, [$core xMax] - $inset))}]
    set y [expr {max([$core yMin] + $inset, min($y, [$core yMax] - $inset))}]
    place_on_row $flop [microns $x] [microns $y]
    $flop setPlacementStatus PLACED
    lappend moved [list $flop $anchor]
  }
  detailed_placement
  check_placement
  foreach pair $moved {
    lassign $pair flop anchor
    $flop setPlacementStatus FIRM
    if {$anchor ne ""} {
      $anchor setPlacementStatus FIRM
    }
  }
  report_synchronizers $crossings $patterns $limit
}

proc report_synchronizers {crossings patterns limit} {
  set block [ord::get_db_block]
  set faults 0
  foreach crossing $crossings {
    lassign $crossing launch capture nets
    set name [get_full_name $capture]
    set synchronizer 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set synchronizer 1
      }
    }
    set flop [db_inst $capture]
    set box [$flop getBBox]
    if {[is_port_object $launch]} {
      set other [[lindex [[$block findBTerm [get_full_name $launch]] getBPins] 0] getBBox]
    } else {
      set other [[db_inst $launch] getBBox]
    }
    set dx [expr {abs(([$box xMin] + [$box xMax]) - ([$other xMin] + [$other xMax])) / 2.0}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) - ([$other yMin] + [$other yMax])) / 2.0}]
    set distance [microns [expr {round($dx + $dy)}]]
    puts [format "crossing %s -> %s: %d nets, %.1f um%s" [get_full_name $launch] $name \
            [llength $nets] $distance [expr {$synchronizer ? " (synchronizer)" : ""}]]
    if {$synchronizer && $distance > $limit} {
      incr faults
    }
  }
  if {$faults > 0} {
    error "crossings: $faults synchronizers stand more than $limit um from their launching register"
  }
}
