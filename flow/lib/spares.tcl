# SPARE GROUPS

# One group: cell, label in the instance names, count. Two tie cells come
# with it, one low and one high.
set spare_mix {
  INVx2_ASAP7_75t_L       inv    3
  NAND2x1_ASAP7_75t_L     nand2  3
  NOR2x1_ASAP7_75t_L      nor2   3
  AOI22x1_ASAP7_75t_L     aoi22  2
  OAI22x1_ASAP7_75t_L     oai22  2
  XOR2x1_ASAP7_75t_L      xor2   2
  BUFx4_ASAP7_75t_L       buf    2
  SDFHx1_ASAP7_75t_L      sdfh   2
  DFFASRHQNx1_ASAP7_75t_L dffasr 1
  ICGx1_ASAP7_75t_L       icg    1
}
set spare_high_pins {SETN RESETN}     ;# asynchronous set and reset, held inactive
set spare_ties {TIELOx1_ASAP7_75t_L tielo TIEHIx1_ASAP7_75t_L tiehi}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc spare_group_size {} {
  set size [expr {[llength $::spare_ties] / 2}]
  foreach {master label count} $::spare_mix {
    incr size $count
  }
  return $size
}

# Groups stand on a grid over the extent of the rows, evenly spread at no more
# than the pitch in x and in y (um). Each cell takes the free sites nearest to
# its group's point, so a point over a macro or a partition moves to the
# nearest rows. Fixed cells, the units' guides and groups already placed are
# kept clear, and the other cells give way at the next detailed placement.
proc insert_spares {pitch} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [lmap value $pitch {ord::microns_to_dbu $value}] pitch_x pitch_y

  # rows
  set rows [dict create]
  set left inf
  set right -inf
  set bottom inf
  set top -inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
  }
  if {[dict size $rows] == 0} {
    error "spares: no rows"
  }
  set levels [lsort -integer [dict keys $rows]]

  # sites taken
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach region [$block getRegions] {
    lappend boxes {*}[$region getBoundaries]
  }
  set taken [dict create]
  foreach box $boxes {
    foreach level $levels {
      if {$level >= [$box yMin] && $level < [$box yMax]} {
        dict lappend taken $level [list [$box xMin] [$box xMax]]
      }
    }
  }

  # grid
  set columns [expr {max(1, int(ceil(($right - $left) / double($pitch_x))))}]
  set lines [expr {max(1, int(ceil(($top - $bottom) / double($pitch_y))))}]
  set step_x [expr {($right - $left) / double($columns)}]
  set step_y [expr {($top - $bottom) / double($lines)}]
  set cells {}
  foreach {master label count} $::spare_mix {
    for {set index 1} {$index <= $count} {incr index} {
      lappend cells $master ${label}_$index
    }
  }
  foreach {master label} $::spare_ties {
    lappend cells $master $label
  }
  set group 0
  set moved 0.0
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$left + ($column + 0.5) * $step_x}]
      set y [expr {$bottom + ($line + 0.5) * $step_y}]
      set prefix [format spare_g%02d $group]
      set low [odb::dbNet_create $block ${prefix}_low]
      set high [odb::dbNet_create $block ${prefix}_high]
      set placed {}

      # widest first, so that the group stays compact
      set order {}
      foreach {master name} $cells {
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} {
          error "spares: no cell $master"
        }
        lappend order [list $cell $name [$cell getWidth]]
      }
      foreach entry [lsort -integer -decreasing -index 2 $order] {
        lassign $entry cell name width
        set inst [odb::dbInst_create $block $cell ${prefix}_$name]
        set slot [spare_slot $rows $levels $taken $width $x $y]
        if {$slot eq ""} {
          error "spares: no free sites for ${prefix}_$name"
        }
        lassign $slot site_x level orient
        dict lappend taken $level [list $site_x [expr {$site_x + $width}]]
        $inst setOrient $orient
        $inst setLocation $site_x $level
        $inst setPlacementStatus PLACED
        lappend placed $inst
      }

      # ties
      foreach inst $placed {
        foreach term [$inst getITerms] {
          set pin [$term getMTerm]
          if {[$pin getSigType] in {POWER GROUND}} {
            continue
          }
          set master [[$inst getMaster] getName]
          if {[$pin getIoType] eq "OUTPUT"} {
            if {[string match TIELO* $master]} {
              $term connect $low
            } elseif {[string match TIEHI* $master]} {
              $term connect $high
            }
          } elseif {[$pin getName] in $::spare_high_pins} {
            $term connect $high
          } else {
            $term connect $low
          }
        }
      }
      set centre [spare_centre $placed]
      set moved [expr {max($moved, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
      incr group
    }
  }
  global_connect

  # Repairs would resize or remove the cells and buffer the tie nets.
  foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts [format "spares: %d groups of %d cells, %d by %d at %.1f by %.1f um, centres up to %.1f um from their points" \
          $group [spare_group_size] $columns $lines [ord::dbu_to_microns [expr {round($step_x)}]] \
          [ord::dbu_to_microns [expr {round($step_y)}]] [ord::dbu_to_microns [expr {round($moved)}]]]
}

# The free sites nearest to a point for a cell of the given width, searched
# outward from the nearest row: {x y orientation}, or nothing.
proc spare_slot {rows levels taken width x y} {
  set best {}
  set best_cost inf
  set height [expr {[lindex [dict get $rows [lindex $levels 0]] 0 4] - [lindex $levels 0]}]
  set start [lsearch -sorted -integer -bisect $levels [expr {int($y - $height / 2.0)}]]
  set start [expr {max(0, $start)}]
  foreach direction {1 -1} {
    for {set index [expr {$direction > 0 ? $start : $start - 1}]} {$index >= 0 && $index < [llength $levels]} {incr index $direction} {
      set level [lindex $levels $index]
      set dy [expr {abs($level + $height / 2.0 - $y)}]
      if {$dy >= $best_cost} {
        break
      }
      set blocked [lsort -integer -index 0 [expr {[dict exists $taken $level] ? [dict get $taken $level] : {}}]]
      foreach row [dict get $rows $level] {
        lassign $row row_left row_right site orient
        set from $row_left
        foreach gap [concat $blocked [list [list $row_right $row_right]]] {
          lassign $gap gap_left gap_right
          set to [expr {min($gap_left, $row_right)}]
          if {$to - $from >= $width} {
            set wanted [expr {min(max($x - $width / 2.0, $from), $to - $width)}]
            set site_x [expr {$row_left + int(ceil(($wanted - $row_left) / double($site))) * $site}]
            if {$site_x + $width > $to} {
              incr site_x [expr {-$site}]
            }
            if {$site_x >= $from} {
              set cost [expr {hypot($site_x + $width / 2.0 - $x, $dy)}]
              if {$cost < $best_cost} {
                set best [list $site_x $level $orient]
                set best_cost $cost
              }
            }
          }
          set from [expr {max($from, $gap_right)}]
          if {$from >= $row_right} {
            break
          }
        }
      }
    }
  }
  return $best
}

proc spare_centre {insts} {
  set left inf
  set right -inf
  set bottom inf
  set top -inf
  foreach inst $insts {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
  }
  return [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
}
