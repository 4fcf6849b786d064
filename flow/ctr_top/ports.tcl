# INGRESS REGISTERS

# Registers that capture a stream input bit: those whose data pin its port
# net reaches directly or through the one cell of their enable.
proc ingress_captures {ports} {
  set block [ord::get_db_block]
  set captures {}
  foreach port $ports {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend captures [list $port $inst]
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm CLK] ne "NULL"} {
            lappend captures [list $port [$load getInst]]
          }
        }
      }
    }
  }
  return $captures
}

# Moves every capture register that lies more than reach um from the point
# where its port's wire enters the spine along the line to that point, until
# it lies reach um from it. Detailed placement then takes them to the nearest
# free sites. Placed at the entry itself, 400 registers and the ECO's hold
# delays beside them crowded a 20 x 40 um strip, which the router could not
# route.
proc place_ingress_captures {ports entry_x reach} {
  set block [ord::get_db_block]
  set moved 0
  set captures [ingress_captures $ports]
  if {[llength $captures] == 0} {
    error "ingress registers: no register captures [llength $ports] ports"
  }
  foreach capture $captures {
    lassign $capture port inst
    set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [$inst getLocation] x_now y_now
    set distance [expr {abs([microns $x_now] - $entry_x) + abs([microns $y_now] - $y)}]
    if {$distance > $reach} {
      set share [expr {$reach / $distance}]
      set x_new [expr {$entry_x + ([microns $x_now] - $entry_x) * $share}]
      set y_new [expr {$y + ([microns $y_now] - $y) * $share}]
      place_on_row $inst $x_new $y_new
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "ingress registers: $moved of [llength $captures] placed within reach of their port's entry"
}

# PORT BUFFERS
# The cells that an input port's wire reaches, other than a clock's: the
# buffers that placement puts where the wire enters the spine, after it has
# crossed the partition beside it. On release 1.5's layout the table hold
# repair of the routing stage resized 283 of the stream inputs' buffers into
# delay cells, which then drove the 70 um to their capture registers; the
# coupling model hastened such an edge by up to 45 ps at FF and slowed it at
# SS, so the same ends missed hold and setup with coupling. The repairs of
# the clock and routing stages leave these buffers as they are and pad behind
# them, beside the registers, where the wires are short.
proc port_loads {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set block [ord::get_db_block]
  set loads {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in $clock_ports || [$port getNet] eq "NULL"} {
      continue
    }
    foreach term [[$port getNet] getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
  }
  return $loads
}

proc repair_hold_behind_ports {hold_margin} {
  set buffers [lsort -unique [lmap term [port_loads] {
    set inst [$term getInst]
    expr {[regexp {^BUF} [[$inst getMaster] getName]] ? [get_full_name [get_cells [$inst getName]]] : [continue]}
  }]]
  set_dont_touch [get_cells $buffers]
  repair_table_hold $hold_margin
  unset_dont_touch [get_cells $buffers]
  puts "port buffers: [llength $buffers] kept as buffers through the hold repair"
}

# The ECO puts no hold delay on an input port's wire: at its far end the edge
# is slow, and a delay cell there took 271 ps at SS with coupling.
proc bar_port_wires {} {
  set count 0
  foreach term [port_loads] {
    dict set ::eco_barred_pins "[[$term getInst] getName]/[[$term getMTerm] getName]" 1
    incr count
  }
  puts "eco: $count pins on input ports' wires barred for hold delays"
}
