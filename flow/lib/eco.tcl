# ECO CELLS

# Cells of the layout by name, with their masters.
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells that a repair added since the masters were taken.
proc added_cells {masters} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $masters [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

# The ECO's cells carry a prefix of their own, so that the counts can tell
# them from the earlier stages' cells.
proc name_eco_cells {cells prefix} {
  set block [ord::get_db_block]
  set index 0
  foreach inst $cells {
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    $inst rename ${prefix}_$index
    incr index
  }
  return [llength $cells]
}

# A level with hardened blocks times them through the views that go with the
# timing: their table views, or the views written under the coupling model.
proc timing_views {kind} {
}

proc plain_hold_timing {} {
  plain_timing
  timing_views table
}

proc coupled_hold_timing {} {
  crosstalk_timing
  timing_views coupled
}

# Hold ends at the fast corner under the margin, on the tables or with the
# router's coupling.
proc hold_misses {hold_timing hold_margin} {
  ${hold_timing}_hold_timing
  set count [llength [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
    -group_path_count 100000 -endpoint_path_count 1]]
  coupled_hold_timing
  return $count
}

# HOLD DELAYS WITH COUPLING
# A failing end's delay goes on the first branch of its path, beside the
# input that the branch starts at. There its input edge is sharp and its wire
# short, so the coupling model takes least off it, and one cell serves every
# end behind the branch, such as the eight memories of a write data bit.
# Where the branch's setup slack cannot take it, the delay goes ahead of the
# stage that drives the end, and failing that beside the end itself. Only
# the fast corner's hold is repaired, and the setup slack is read over both
# corners with each cell's delay at SS.
proc delay_cell_for {delay_cells need setup setup_margin} {
  set cell ""
  foreach {master delay slow} $delay_cells {
    if {$setup - $slow < $setup_margin} {
      break
    }
    set cell $master
    if {$delay >= $need} {
      break
    }
  }
  return $cell
}

# A scan data end (SI, or a scan output) takes its delay beside it, on the
# scan path alone.
proc scan_data_pin {name} {
  return [expr {[string match */SI $name] || [string match scan_out* $name]}]
}

# Takes a delay cell out again: its loads go back to its input net.
proc remove_delay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach term [$output getITerms] {
    if {[$term getInst] ne $inst} {
      $term disconnect
      $term connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Puts a delay cell ahead of one input pin, beside it, if its setup slack
# allows one. A cell's delay grows with its input slew, so each cell is timed
# once it stands, and taken out for the next smaller one while the pin's
# setup slack with coupling falls under the margin.
proc delay_beside {name delay_cells need setup_margin} {
  set pin [get_pins $name]
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set term [$inst findITerm [get_property $pin name]]
  if {[dict exists $::eco_barred_pins "[$inst getName]/[[$term getMTerm] getName]"]} {
    return 0
  }
  set setup [get_property $pin slack_max]
  set cell [delay_cell_for $delay_cells $need $setup $setup_margin]
  if {$cell eq ""} {
    return 0
  }
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set cells [lmap {master delay slow} $delay_cells {set master}]
  for {set index [lsearch -exact $cells $cell]} {$index >= 0} {incr index -1} {
    set master [lindex $cells $index]
    unset_dont_use $master
    insert_buffer -load_pins $pin -buffer_cell $master -location [list $x $y] -buffer_name coupled_delay \
      -net_name coupled_delay_net
    set_dont_use $master
    set delay ""
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set delay [$other getInst]
      }
    }
    if {[get_property $pin slack_max] >= $setup_margin && [input_slew $delay] <= $::eco_slew_limit} {
      return 1
    }
    remove_delay $delay
  }
  return 0
}

# The slew at a delay cell's input, which the kit limits: a cell beside a
# sink at the end of a long weak net takes that net's slow edge, which the
# sink itself (a memory pin) was not held to.
proc input_slew {inst} {
  return [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/A] slew_max]
}

# The failing ends are read on the tables (plain) or with coupling
# (coupled), against the given margin. Setup is always read with coupling.
proc hold_delays {delay_cells setup_margin rounds hold_timing hold_margin} {
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    ${hold_timing}_hold_timing
    set needs [dict create]
    set branches [dict create]
    set scan_ends [dict create]
    foreach end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
                   -group_path_count 100000 -endpoint_path_count 1] {
      # The path lists its pins from the end back to the start, clock
      # network included. Its data part begins at the start point.
      set pins [lreverse [[$end path] pins]]
      set names [lmap pin $pins {get_full_name $pin}]
      set first [lsearch -exact $names [get_full_name [get_property $end startpoint]]]
      set pins [lrange $pins [expr {max($first, 0)}] end]
      set need [expr {$hold_margin - [$end slack] * 1e12}]
      set sink [lindex $pins end]
      if {[get_property $sink is_port]} {
        set sink ""
      } elseif {[scan_data_pin [get_full_name $sink]]} {
        dict set scan_ends [get_full_name $sink] $need
        continue
      }
      set inputs {}
      foreach pin [lrange $pins 1 end] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_port] \
              && ![get_property $pin is_clock]} {
          lappend inputs $pin
        }
      }
      set branch [lindex $inputs 0]
      if {$branch eq "" && $sink ne ""} {
        set branch $sink
      }
      if {$branch eq ""} {
        continue
      }
      # The input of the stage that drives the end is the next place to try.
      set stage [lindex $inputs end-1]
      foreach pin [list $branch $stage $sink] {
        if {$pin eq ""} {
          continue
        }
        set name [get_full_name $pin]
        if {![dict exists $needs $name] || $need > [dict get $needs $name]} {
          dict set needs $name $need
        }
      }
      dict lappend branches [get_full_name $branch] [list [expr {$stage eq "" ? "" : [get_full_name $stage]}] \
        [expr {$sink eq "" ? "" : [get_full_name $sink]}]]
    }
    coupled_hold_timing
    set placed 0
    set tried {}
    dict for {name ends} $branches {
      if {[delay_beside $name $delay_cells [dict get $needs $name] $setup_margin]} {
        incr placed
        continue
      }
      foreach entry [lsort -unique $ends] {
        foreach pin $entry {
          if {$pin eq "" || $pin eq $name || $pin in $tried} {
            continue
          }
          lappend tried $pin
          if {[delay_beside $pin $delay_cells [dict get $needs $pin] $setup_margin]} {
            incr placed
            break
          }
        }
      }
    }
    # A scan data end's setup binds in functional mode on the tables alone,
    # since the analysis with coupling judges it in shift mode, where the
    # scan clock leaves room.
    plain_hold_timing
    dict for {name need} $scan_ends {
      incr placed [delay_beside $name $delay_cells $need $setup_margin]
    }
    coupled_hold_timing
    puts "eco: $hold_timing hold round $round, [dict size $branches] failing branches, [dict size $scan_ends] scan data ends,\
      $placed delays"
    incr count $placed
    if {$placed == 0} {
      break
    }
  }
  return $count
}

# The ECO's delay cells with the timing that holds their setup: those that
# delay scan data pins alone are held on the tables, the others with
# coupling.
proc eco_delays {} {
  set scan {}
  set data {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match eco_hold* [$inst getName]]} {
      continue
    }
    set loads [lmap term [[[$inst findITerm Y] getNet] getITerms] {
      expr {[$term getInst] eq $inst ? [continue] : [[$term getMTerm] getName]}
    }]
    if {[llength $loads] && [llength [lsearch -all -exact $loads SI]] == [llength $loads]} {
      lappend scan $inst
    } else {
      lappend data $inst
    }
  }
  return [list $scan $data]
}

# Delay cells whose output misses setup by their timing, or whose input
# slew is over the ECO's limit.
proc slow_delays {setup_margin} {
  lassign [eco_delays] scan data
  set slow {}
  foreach {timing cells} [list plain $scan coupled $data] {
    ${timing}_hold_timing
    foreach inst $cells {
      if {[get_property [get_pins [get_full_name [get_cells [$inst getName]]]/Y] slack_max] < $setup_margin
          || [input_slew $inst] > $::eco_slew_limit} {
        lappend slow $inst
      }
    }
  }
  coupled_hold_timing
  return $slow
}

proc slow_hold_delays {setup_margin} {
  return [llength [slow_delays $setup_margin]]
}

# Delay cells that the new wires made too slow for setup are taken out, and
# the round's hold repair then tries smaller cells where hold still fails.
# A cell swapped in place for a narrower one failed the site check of the
# placement, so none is swapped. Returns the count.
proc trim_hold_delays {delay_cells setup_margin} {
  set trimmed 0
  foreach inst [slow_delays $setup_margin] {
    remove_delay $inst
    incr trimmed
  }
  puts "eco: $trimmed hold cells taken out for setup"
  return $trimmed
}

# New cells that detailed placement could not put on a row site, where the
# layout has no room left beside their pins.
proc off_site_cells {cells} {
  set rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] x y
    dict lappend rows $y [list $x [$row getSpacing]]
  }
  set off {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set fits 0
    if {[dict exists $rows $y]} {
      foreach entry [dict get $rows $y] {
        lassign $entry origin step
        if {$x >= $origin && ($x - $origin) % $step == 0} {
          set fits 1
        }
      }
    }
    if {!$fits} {
      lappend off $inst
    }
  }
  return $off
}

# Router marker boxes in microns, {x1 y1 x2 y2} each, from a route report.
# Every marker must give its box: a marker that is not read is an error.
proc route_marker_boxes {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set number {(-?[0-9]+(?:\.[0-9]*)?)}
  set pattern "bbox\\s*=\\s*\\(\\s*$number\\s*,\\s*$number\\s*\\)\\s*-\\s*\\(\\s*$number\\s*,\\s*$number\\s*\\)"
  set boxes {}
  foreach {all x1 y1 x2 y2} [regexp -all -inline $pattern $text] {
    lappend boxes [list $x1 $y1 $x2 $y2]
  }
  set markers [regexp -all {violation type} $text]
  if {$markers != [llength $boxes]} {
    error "eco: $markers router markers in $report, but [llength $boxes] boxes read"
  }
  return $boxes
}

# The ECO's hold cells that lie within reach (microns) of a marker box.
proc eco_cells_near {boxes reach} {
  set near {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match eco_hold* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / 1000.0}]
    set y1 [expr {[$box yMin] / 1000.0}]
    set x2 [expr {[$box xMax] / 1000.0}]
    set y2 [expr {[$box yMax] / 1000.0}]
    foreach marker $boxes {
      lassign $marker mx1 my1 mx2 my2
      set dx [expr {max(0.0, max($mx1 - $x2, $x1 - $mx2))}]
      set dy [expr {max(0.0, max($my1 - $y2, $y1 - $my2))}]
      if {hypot($dx, $dy) <= $reach} {
        lappend near $inst
        break
      }
    }
  }
  return $near
}

# Pins where a hold cell was taken out for a router marker: no later round
# puts a delay there again, and tries the other places of its end.
set ::eco_barred_pins [dict create]

# Routes the nets that an ECO round touched. Nets that the router leaves
# with markers lose their wires and are routed again, twice. Where markers
# still stand, the ECO's hold cells beside them come out (those within 2 um,
# else within 6 um), their pins are barred for later rounds, and the nets
# are routed again, twice more. Markers left after that stop the stage.
proc route_eco {route_report quiet_script} {
  set block [ord::get_db_block]
  uplevel #0 $quiet_script
  detailed_route -output_drc $route_report -verbose 1
  for {set retry 1} {$retry <= 4} {incr retry} {
    set boxes [route_marker_boxes $route_report]
    if {![llength $boxes]} {
      break
    }
    set nets [route_marker_nets $route_report]
    global_route -start_incremental
    if {$retry > 2} {
      set near [eco_cells_near $boxes 2.0]
      if {![llength $near]} {
        set near [eco_cells_near $boxes 6.0]
      }
      if {![llength $near]} {
        error "eco: [llength $boxes] router markers remain with no hold cell of the ECO beside them"
      }
      foreach inst $near {
        foreach term [[[$inst findITerm Y] getNet] getITerms] {
          if {[$term getInst] ne $inst} {
            dict set ::eco_barred_pins "[[$term getInst] getName]/[[$term getMTerm] getName]" 1
          }
        }
        lappend nets [[[$inst findITerm A] getNet] getName]
        remove_delay $inst
      }
      puts "eco: [llength $near] hold cells beside [llength $boxes] router markers taken out"
    }
    foreach name [lsort -unique $nets] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    puts "eco: [llength $boxes] router markers, [llength $nets] nets routed again"
    uplevel #0 $quiet_script
    detailed_route -output_drc $route_report -verbose 1
  }
  set left [llength [route_marker_boxes $route_report]]
  if {$left} {
    error "eco: $left router markers remain after the ECO's routing"
  }
}

# A round of hold delays on the routed and extracted layout: the delay cells
# that setup with coupling cannot take are trimmed first, then cells are
# placed for each check in turn ({timing margin} pairs). Only the new and
# trimmed cells move, the touched nets are routed again, and the fill comes
# back. Returns the cells added, and sets ::trimmed_cells.
proc hold_round {delay_cells setup_margin checks route_report quiet_script fill_cells} {
  set block [ord::get_db_block]
  set masters [cell_masters]
  remove_fillers
  global_route -start_incremental
  set trimmed [trim_hold_delays $delay_cells $setup_margin]
  foreach {hold_timing hold_margin} $checks {
    hold_delays $delay_cells $setup_margin 8 $hold_timing $hold_margin
  }
  # The new cells are locked out and named only after detailed placement:
  # named first, they took the names that the trimmed cells had left, were
  # locked as old cells, and were then taken out for want of a site (all 153
  # that release 1.5's layout lost so).
  set added [added_cells $masters]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set off [off_site_cells $added]
  foreach inst $off {
    remove_delay $inst
  }
  if {[llength $off]} {
    puts "eco: [llength $off] new hold cells found no site near their pins and were taken out"
    set added [added_cells $masters]
  }
  name_eco_cells $added eco_hold
  set names [lmap inst $added {$inst getName}]
  check_placement
  global_route -end_incremental
  if {[llength $added] || $trimmed} {
    route_eco $route_report $quiet_script
    set added [lmap name $names {
      set inst [$block findInst $name]
      expr {$inst eq "NULL" ? [continue] : $inst}
    }]
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  set ::trimmed_cells $trimmed
  return $added
}
