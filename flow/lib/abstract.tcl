# BLOCK ABSTRACT

# Gate and diffusion area of each cell pin, in um^2, from the kit's transistor
# netlists. A pin's gate area is the width times the length of every device
# whose gate it is. The netlists give no drain area, so a drain or source on
# the pin counts as its width times the 34 nm between gates (a 54 nm gate
# pitch less the 20 nm gate).
proc cell_antenna_areas {netlists} {
  set areas [dict create]
  foreach netlist $netlists {
    set file [open $netlist]
    set cell {}
    while {[gets $file line] >= 0} {
      if {[regexp -nocase {^\.SUBCKT\s+(\S+)\s+(.*)$} $line -> cell pins]} {
        set cell_pins [split [string trim $pins]]
        continue
      }
      if {[regexp -nocase {^\.ENDS} $line]} {
        set cell {}
        continue
      }
      if {$cell eq "" || ![regexp -nocase {^M\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\S+\s+(.*)$} $line -> drain gate source params]} {
        continue
      }
      if {![regexp -nocase {w=([0-9.]+)([unp]?)} $params -> width width_unit]
          || ![regexp -nocase {l=([0-9.]+)([unp]?)} $params -> length length_unit]} {
        error "$netlist: no device size in: $line"
      }
      set scale {u 1.0 n 1e-3 p 1e-6 {} 1e6}
      set width [expr {$width * [dict get $scale [string tolower $width_unit]]}]
      set length [expr {$length * [dict get $scale [string tolower $length_unit]]}]
      if {$gate in $cell_pins} {
        dict set areas $cell $gate gate [expr {[dict_get0 $areas $cell $gate gate] + $width * $length}]
      }
      foreach terminal [lsort -unique [list $drain $source]] {
        if {$terminal in $cell_pins && $terminal ni {VDD VSS}} {
          dict set areas $cell $terminal diffusion \
            [expr {[dict_get0 $areas $cell $terminal diffusion] + $width * 0.034}]
        }
      }
    }
    close $file
  }
  return $areas
}

proc dict_get0 {dictionary args} {
  if {[dict exists $dictionary {*}$args]} {
    return [dict get $dictionary {*}$args]
  }
  return 0.0
}

# Gate and diffusion area that a port's net reaches inside the block: cells
# from the netlists, and hardened blocks from their own abstract.
proc port_antenna_areas {bterm cell_areas} {
  set gate 0.0
  set diffusion 0.0
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return [list $gate $diffusion]
  }
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set master [[$iterm getInst] getMaster]
    set cell [$master getName]
    set pin [$mterm getName]
    if {[$master getType] eq "BLOCK"} {
      set model [$mterm getDefaultAntennaModel]
      if {$model ne "NULL"} {
        foreach entry [$model getGateArea] {
          set gate [expr {$gate + [lindex $entry 0]}]
        }
      }
      foreach entry [$mterm getDiffArea] {
        set diffusion [expr {$diffusion + [lindex $entry 0]}]
      }
      continue
    }
    if {![dict exists $cell_areas $cell]} {
      error "no transistor netlist for $cell on port [$bterm getName]"
    }
    set gate [expr {$gate + [dict_get0 $cell_areas $cell $pin gate]}]
    set diffusion [expr {$diffusion + [dict_get0 $cell_areas $cell $pin diffusion]}]
  }
  return [list $gate $diffusion]
}

# Rectangles that cover a box less a set of holes, by vertical slabs. All
# values in database units.
proc box_less_holes {box holes} {
  lassign $box left bottom right top
  set edges [list $left $right]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
    if {$x1 < $left || $x2 > $right || $x1 >= $x2} {
      continue
    }
    set spans {}
    foreach hole $holes {
      lassign $hole hx1 hy1 hx2 hy2
      if {$hx1 <= $x1 && $hx2 >= $x2} {
        lappend spans [list $hy1 $hy2]
      }
    }
    set y $bottom
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if {$y1 > $y} {
        lappend rects [list $x1 $y $x2 $y1]
      }
      set y [expr {max($y, $y2)}]
    }
    if {$y < $top} {
      lappend rects [list $x1 $y $x2 $top]
    }
  }

  # Slabs that continue one another with the same span become one rectangle.
  set merged {}
  foreach rect [lsort -integer -index 0 [lsort -integer -index 1 $rects]] {
    lassign $rect x1 y1 x2 y2
    set key "$y1 $y2"
    if {[dict exists $merged $key] && [lindex [dict get $merged $key] end 2] == $x1} {
      set open [dict get $merged $key]
      lset open end 2 $x2
      dict set merged $key $open
    } else {
      dict lappend merged $key [list $x1 $y1 $x2 $y2]
    }
  }
  set result {}
  dict for {key list} $merged {
    lappend result {*}$list
  }
  return $result
}

# A pin's centre line must lie on a track of its layer. For a block that is
# placed mirrored too, so must its mirror image about the die's centre, so
# that every copy meets the tracks of the level above.
proc on_tracks {block layer rect mirrored} {
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return 0
  }
  set die [$block getDieArea]
  lassign $rect x1 y1 x2 y2
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
    set centre [expr {($y1 + $y2) / 2}]
    set mirror [expr {[$die yMin] + [$die yMax] - $centre}]
  } else {
    set tracks [$grid getGridX]
    set centre [expr {($x1 + $x2) / 2}]
    set mirror [expr {[$die xMin] + [$die xMax] - $centre}]
  }
  return [expr {$centre in $tracks && (!$mirrored || $mirror in $tracks)}]
}

# A block abstract that a router can use as written. Every routing layer from
# M1 to the top layer is obstructed over the die, except a lane from each
# signal pin to the nearest die edge and the supply pins themselves. A signal
# pin must lie wholly inside the die, so the lanes are the pins' own metal.
proc write_block_abstract {file top_layer cell_netlists mirrored} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set cell_areas [cell_antenna_areas $cell_netlists]
  set micron {apply {{dbu value} {format %.3f [expr {double($value) / $dbu}]}}}

  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers [$layer getName]
      if {[$layer getName] eq $top_layer} {
        break
      }
    }
  }
  if {[lindex $layers end] ne $top_layer} {
    error "no routing layer $top_layer"
  }

  set out [open $file w]
  puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $out "MACRO [$block getName]"
  puts $out "  CLASS BLOCK ;"
  puts $out "  ORIGIN 0 0 ;"
  puts $out "  FOREIGN [$block getName] 0 0 ;"
  puts $out "  SIZE [{*}$micron $dbu [$die dx]] BY [{*}$micron $dbu [$die dy]] ;"
  puts $out "  SYMMETRY X Y ;"

  set holes [dict create]
  set outside {}
  set off_track {}
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    set use [$bterm getSigType]
    puts $out "  PIN $name"
    puts $out "    DIRECTION [$bterm getIoType] ;"
    puts $out "    USE $use ;"
    if {$use eq "SIGNAL" || $use eq "CLOCK"} {
      lassign [port_antenna_areas $bterm $cell_areas] gate diffusion
      if {$gate > 0} {
        puts $out [format "    ANTENNAGATEAREA %.6f ;" $gate]
      }
      if {$diffusion > 0} {
        puts $out [format "    ANTENNADIFFAREA %.6f ;" $diffusion]
      }
    }
    foreach bpin [$bterm getBPins] {
      puts $out "    PORT"
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $rect x1 y1 x2 y2
        puts $out "      LAYER $layer ;"
        puts $out "        RECT [join [lmap value $rect {{*}$micron $dbu $value}]] ;"
        if {$use in {POWER GROUND}} {
          dict lappend holes $layer $rect
          continue
        }
        lassign $die_box left bottom right top
        if {$x1 < $left || $y1 < $bottom || $x2 > $right || $y2 > $top} {
          lappend outside $name
        }
        if {![on_tracks $block [$box getTechLayer] $rect $mirrored]} {
          lappend off_track $name
        }
        set reach [dict create \
          west [expr {$x1 - $left}] east [expr {$right - $x2}] \
          south [expr {$y1 - $bottom}] north [expr {$top - $y2}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $reach] 0]
        switch $edge {
          west  { set x1 $left }
          east  { set x2 $right }
          south { set y1 $bottom }
          north { set y2 $top }
        }
        dict lappend holes $layer [list $x1 $y1 $x2 $y2]
      }
      puts $out "    END"
    }
    puts $out "  END $name"
  }
  foreach {list fault} [list $outside "reach past the die" $off_track "are off the track grid"] {
    if {$list ne ""} {
      close $out
      file delete $file
      error "[llength $list] pins $fault, first [lindex $list 0]"
    }
  }

  puts $out "  OBS"
  foreach layer $layers {
    puts $out "    LAYER $layer ;"
    set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
    foreach rect [box_less_holes $die_box $layer_holes] {
      puts $out "      RECT [join [lmap value $rect {{*}$micron $dbu $value}]] ;"
    }
  }
  puts $out "  END"
  puts $out "END [$block getName]\n\nEND LIBRARY"
  close $out
  puts "abstract [$block getName]: [dict size $holes] pin layers, obstructions on $layers"
}
