set level $::env(LEVEL)
source flow/$level/setup.tcl
set faults 0

proc fault {message} {
  global faults
  puts "FAULT $message"
  incr faults
}

proc note {message} {
  puts "  $message"
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc near {a b {tolerance 0.05}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# READ
read_layouts $macros
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts "check_floorplan $level [file tail $::env(DEF)]"

# SPECIFICATION
set partition_aspect 1.6
set partition_utilization 54.0
set top_aspect {1.0 1.1}
set channel_limit 12.0
set chain_limit 300
set chain_balance 1.10
set top_layer [dict get {ctr_part M6 ctr_top M7} $level]

# AREAS
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP" && [$master getType] ne "ENDCAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The rows fix the core, so at the top, whose rows stop at the partitions,
# the die is the measure.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "ctr_top"} {
  set core_area [expr {$die_width * $die_height}]
}
puts [format "die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
        $die_width $die_height $cell_area $macro_area \
        [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# OUTLINE
puts "outline"
set aspect [expr {$die_height / $die_width}]
note [format "aspect %.3f" $aspect]
if {$level eq "ctr_part"} {
  if {abs($aspect - $partition_aspect) > 0.01} {
    fault [format "partition aspect %.3f, not %.1f" $aspect $partition_aspect]
  }
  # Mirrored copies keep their M4 pins on track only if the height is an odd
  # number of half M4 pitches.
  set halves [expr {round([$die dy] / 24.0)}]
  if {$halves * 24 != [$die dy] || $halves % 2 == 0} {
    fault "partition height [um [$die dy]] is not an odd number of half M4 pitches"
  }
  # The starting utilization is that of the synthesized netlist in the floorplan.
  set start [file join [file dirname $::env(DEF)] floorplan.def]
  if {![file exists $start]} {
    fault "no floorplan at $start"
  } else {
    set synthesized 0.0
    set file [open $start]
    set inside 0
    while {[gets $file line] >= 0} {
      if {[string match "COMPONENTS *" $line]} {
        set inside 1
      } elseif {[string match "END COMPONENTS*" $line]} {
        break
      } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
        set master [[ord::get_db] findMaster $name]
        if {$master ne "NULL" && [$master getType] ne "CORE_WELLTAP" && [$master getType] ne "ENDCAP"} {
          set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
      }
    }
    close $file
    set utilization [expr {100 * $synthesized / $core_area}]
    note [format "starting utilization %.2f%%" $utilization]
    if {abs($utilization - $partition_utilization) > 0.5} {
      fault [format "starting utilization %.2f%%, not %.0f%%" $utilization $partition_utilization]
    }
  }
} else {
  lassign $top_aspect low high
  if {$aspect < $low || $aspect > $high} {
    fault [format "top aspect %.3f outside %.1f to %.1f" $aspect $low $high]
  }
}

# MACROS
puts "macros"
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Pins of an R0 memory are on its west side.
proc pins_east {inst} {
  return [expr {[$inst getOrient] in {MY R180}}]
}

if {$level eq "ctr_part"} {
  set memories [macros_of $memory]
  if {[llength $memories] != 8} {
    fault "[llength $memories] memories, not 8"
  }
  foreach row {upper lower} {
    set members {}
    foreach inst $memories {
      set box [$inst getBBox]
      if {$row eq "upper" && [near [um [$box yMax]] [um [$core yMax]]]} {
        lappend members [list $inst [$box xMin]]
      } elseif {$row eq "lower" && [near [um [$box yMin]] [um [$core yMin]]]} {
        lappend members [list $inst [$box xMin]]
      }
    }
    set members [lsort -integer -index 1 $members]
    note "$row row: [llength $members] memories flush with the core edge"
    if {[llength $members] != 4} {
      fault "$row row holds [llength $members] memories flush with the core edge, not 4"
      continue
    }
    set west [lindex $members 0 0]
    if {![near [um [[$west getBBox] xMin]] [um [$core xMin]]]} {
      fault "$row row does not start at the west edge of the core"
    }
    foreach {first second} $members {
      set first [lindex $first 0]
      set second [lindex $second 0]
      set gap [um [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]]
      note "[$first getName] [$first getOrient], [$second getName] [$second getOrient], channel $gap um"
      if {![pins_east $first] || [pins_east $second] || $gap <= 0} {
        fault "$row row: [$first getName] and [$second getName] are not a facing pair with a channel"
      }
      # The read data pins, at the foot of an upright memory, face the middle.
      set flipped [expr {[$first getOrient] in {MX R180}}]
      if {($row eq "upper") == $flipped} {
        fault "$row row: [$first getName] has its read data pins away from the middle"
      }
    }
  }
} else {
  set partitions [macros_of $partition]
  set expected {u_part0 {R0 left upper} u_part1 {MY right upper} u_part2 {MX left lower} u_part3 {R180 right lower}}
  if {[llength $partitions] != 4} {
    fault "[llength $partitions] partitions, not 4"
  }
  set boxes {}
  foreach inst $partitions {
    set name [$inst getName]
    set box [$inst getBBox]
    dict set boxes $name $box
    if {![dict exists $expected $name]} {
      fault "unexpected partition $name"
      continue
    }
    lassign [dict get $expected $name] orientation side height
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set actual_side [expr {$centre_x < [$die xMax] / 2.0 ? "left" : "right"}]
    set actual_height [expr {$centre_y < [$die yMax] / 2.0 ? "lower" : "upper"}]
    note "$name [$inst getOrient] $actual_height $actual_side"
    if {[$inst getOrient] ne $orientation || $actual_side ne $side || $actual_height ne $height} {
      fault "$name is [$inst getOrient] at $actual_height $actual_side, not $orientation at $height $side"
    }
    # plain channel to the die edge
    set edge [expr {$side eq "left" ? [um [$box xMin]] : $die_width - [um [$box xMax]]}]
    set outer [expr {$height eq "lower" ? [um [$box yMin]] : $die_height - [um [$box yMax]]}]
    foreach {what gap} [list side $edge "top or bottom" $outer] {
      if {$gap > $channel_limit} {
        fault [format "%s: channel of %.2f um to the %s edge, over %.0f" $name $gap $what $channel_limit]
      }
    }
  }
  if {[dict size $boxes] == 4} {
    set mid [um [expr {[[dict get $boxes u_part0] yMin] - [[dict get $boxes u_part2] yMax]}]]
    set spine [um [expr {[[dict get $boxes u_part1] xMin] - [[dict get $boxes u_part0] xMax]}]]
    note [format "mid channel %.3f um, spine %.3f um" $mid $spine]
    if {$mid > $channel_limit || $mid < 0} {
      fault [format "mid channel %.3f um, over %.0f" $mid $channel_limit]
    }
    set channel_bottom [um [[dict get $boxes u_part2] yMax]]
    set channel_top [um [[dict get $boxes u_part0] yMin]]
    set spine_left [um [[dict get $boxes u_part0] xMax]]
    set spine_right [um [[dict get $boxes u_part1] xMin]]
  }

  set memories [macros_of $memory]
  if {[llength $memories] != 8} {
    fault "[llength $memories] linear memories, not 8"
  }
  foreach inst $memories {
    set box [$inst getBBox]
    set offset [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2 - $die_width / 2}]
    if {abs($offset) > 0.5} {
      fault [format "%s stands %.2f um off the centre line" [$inst getName] $offset]
    }
  }
  note "[llength $memories] linear memories on the centre line"

  # The partition abstract blocks M1 to M6 and leaves M7 to the top.
  set master [[ord::get_db] findMaster $partition]
  set blocked {}
  foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    if {[string match M* $layer] && $layer ni $blocked} {
      lappend blocked $layer
    }
  }
  note "partition blocks [lsort $blocked]"
  foreach layer {M1 M2 M3 M4 M5 M6} {
    if {$layer ni $blocked} {
      fault "partition abstract leaves $layer open"
    }
  }
  if {"M7" in $blocked} {
    fault "partition abstract blocks M7, the top's only layer over it"
  }
}

# KEEP-OUTS
# A global placement is not yet legal, and its cells may still lie over the
# macros, so keep-outs are judged once every cell stands on a row site.
puts "keep-outs"
set site_width [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
set row_height [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % $site_width != 0 || ($y - [$core yMin]) % $row_height != 0} {
    set legal 0
    break
  }
}
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
set intruders 0
if {!$legal} {
  note "placement not legalized, keep-outs not judged"
}
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $blocks {
    set other [$macro getBBox]
    if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] &&
        [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
      fault "[$inst getName] overlaps [$macro getName]"
      incr intruders
    }
  }
  # Only taps and repair buffers may stand in the mid channel beside the partitions.
  if {$level eq "ctr_top" && [info exists channel_bottom]} {
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y > $channel_bottom && $y < $channel_top && ($x < $spine_left || $x > $spine_right)
        && ![regexp {^(TAPCELL|BUF|INV|HB)} [$master getName]]} {
      fault "[$inst getName] ([$master getName]) stands in the mid channel"
      incr intruders
    }
  }
}
note "$intruders cells in keep-outs"

# PINS
puts "pins"
proc pin_place {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

proc edge_of {place} {
  lassign $place left bottom right top
  set die [[ord::get_db_block] getDieArea]
  if {$left <= [$die xMin]} { return west }
  if {$right >= [$die xMax]} { return east }
  if {$bottom <= [$die yMin]} { return south }
  if {$top >= [$die yMax]} { return north }
  return inside
}

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $bterm]
  if {$place eq ""} {
    fault "pin $name is not placed"
    continue
  }
  incr checked
  lassign $place left bottom right top layer
  set edge [edge_of $place]
  set x [um [expr {($left + $right) / 2}]]
  set y [um [expr {($bottom + $top) / 2}]]
  if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} {
    fault "pin $name on $layer, above $top_layer"
  }
  if {$level eq "ctr_part"} {
    if {$edge ne "east" || $y > $die_height / 2} {
      fault [format "pin %s on the %s edge at y %.2f, not on the southern half of the east edge" $name $edge $y]
    }
    continue
  }
  set plain [string map {\\ {}} $name]
  set centre [expr {$die_width / 2}]
  if {[string match s_axis_* $plain]} {
    set want west
    set fits [expr {$y >= $channel_bottom && $y <= $channel_top}]
  } elseif {[string match m_axis_* $plain]} {
    set want east
    set fits [expr {$y >= $channel_bottom && $y <= $channel_top}]
  } elseif {$plain in {clk rst_n}} {
    set want south
    set fits [expr {abs($x - $centre) <= 5.0}]
  } elseif {$plain in {tck trst_n tms tdi tdo}} {
    set want south
    set fits [expr {$x >= $spine_left && $x <= $spine_right}]
  } elseif {[regexp {^(scan_en|test_mode|scan_in|scan_out)} $plain]} {
    set want north
    set fits [expr {$x >= $spine_left && $x <= $spine_right}]
  } else {
    fault "pin $name has no rule"
    continue
  }
  if {$edge ne $want || !$fits} {
    fault [format "pin %s on the %s edge at %.2f %.2f, wanted on the %s edge in its own stretch" $name $edge $x $y $want]
  }
}
note "$checked pins"

# SUPPLY PINS
set supply_layer [dict get {ctr_part M6 ctr_top M9} $level]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    fault "no $net pin"
    continue
  }
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] ne $supply_layer} {
    fault "$net pins on [lsort -unique $layers], not $supply_layer"
  }
}

# ROUTING LAYERS
puts "routing layers"
note "flow: signal $routing_layers, clock $clock_layers"
foreach setting [list $routing_layers $clock_layers] {
  if {[lindex [split $setting -] end] ne $top_layer} {
    fault "flow routes up to [lindex [split $setting -] end], not $top_layer"
  }
}

# SCAN CHAINS
puts "scan chains"
proc next_nets {net} {
  set found {}
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$term isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
      set output [[$term getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found [$output getNet]
      }
    }
  }
  return $found
}

# Follows a chain from its input port through the flops' QN and SI pins, and
# through buffers and inverters that repair put on the way. Returns the flops in order, or a
# message.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set start [$block findBTerm "scan_in\[$chain\]"]
  set stop "scan_out\[$chain\]"
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    return [list error "scan_in\[$chain\] is not connected"]
  }
  set flops {}
  set seen {}
  set net [$start getNet]
  while {1} {
    set pending [list $net]
    set next {}
    set reached 0
    while {[llength $pending] > 0} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $stop} {
          set reached 1
        }
      }
      foreach term [$current getITerms] {
        if {[[$term getMTerm] getName] eq "SI"} {
          lappend next [$term getInst]
        }
      }
      lappend pending {*}[next_nets $current]
    }
    if {$reached && [llength $next] == 0} {
      return [list ok $flops]
    }
    if {[llength $next] != 1} {
      return [list error "after [llength $flops] flops the chain reaches [llength $next] scan inputs"]
    }
    set flop [lindex $next 0]
    if {[dict exists $seen [$flop getName]]} {
      return [list error "loop at [$flop getName]"]
    }
    dict set seen [$flop getName] 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list error "[$flop getName] drives no net"]
    }
  }
}

set lengths {}
set on_chain {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [trace_chain $chain] status result
  if {$status ne "ok"} {
    fault "chain $chain: $result"
    continue
  }
  lappend lengths [llength $result]
  foreach flop $result {
    dict set on_chain [$flop getName] $chain
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[is_spare $inst]} {
    if {[dict exists $on_chain [$inst getName]]} {
      fault "spare flop [$inst getName] is on chain [dict get $on_chain [$inst getName]]"
    }
    continue
  }
  incr scan_flops
  if {![dict exists $on_chain [$inst getName]]} {
    fault "scan flop [$inst getName] is on no chain"
  }
}
note "$scan_flops scan flops, chain lengths [lsort -integer -unique $lengths]"
file mkdir build/$level/reports
set record [open build/$level/reports/chain_lengths.txt w]
puts $record $lengths
close $record

set all_lengths $lengths
if {$level eq "ctr_top"} {
  set other build/ctr_part/reports/chain_lengths.txt
  if {![file exists $other]} {
    fault "no traced partition chains in $other"
  } else {
    set file [open $other]
    set partition_lengths [string trim [read $file]]
    close $file
    note "partition chain lengths [lsort -integer -unique $partition_lengths]"
    lappend all_lengths {*}$partition_lengths
  }
}
if {[llength $all_lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$all_lengths]
  set shortest [tcl::mathfunc::min {*}$all_lengths]
  if {$longest > $chain_limit} {
    fault "a chain holds $longest flops, over $chain_limit"
  }
  if {$longest > $chain_balance * $shortest} {
    fault "chains of $shortest to $longest flops are not within 10%"
  }
}

# SPARE GROUPS
# The centre of every register must lie within the limit of a group's centre.
# A spare's inputs stay on its group's tie nets and its outputs open.
puts "spare groups"
set spare_limit 50.0
set members [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g\d+)_} [$inst getName] -> group]} {
    continue
  }
  if {![$inst isPlaced]} {
    fault "spare [$inst getName] is not placed"
    continue
  }
  dict lappend members $group $inst
  set tie [string match TIE* [[$inst getMaster] getName]]
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getName] ni [list spare_${group}_low spare_${group}_high]} {
        fault "spare [$inst getName]/[[$term getMTerm] getName] is not on a tie net of $group"
      }
    } elseif {[$term isOutputSignal] && !$tie && [$term getNet] ne "NULL"} {
      fault "spare [$inst getName]/[[$term getMTerm] getName] drives [[$term getNet] getName]"
    }
  }
}
set centres {}
dict for {group insts} $members {
  if {[llength $insts] != [spare_group_size]} {
    fault "spare group $group holds [llength $insts] cells, not [spare_group_size]"
  }
  lappend centres [lmap value [spare_centre $insts] {um $value}]
}
set registers 0
set worst -1.0
set worst_name ""
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [is_spare $inst]} {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set nearest inf
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
if {[dict size $members] == 0 || $registers == 0} {
  fault "[dict size $members] spare groups and $registers registers found"
} else {
  note [format "%d groups, %d registers, worst %.2f um at %s (limit %.0f)" \
          [dict size $members] $registers $worst $worst_name $spare_limit]
  if {$worst > $spare_limit} {
    fault [format "register %s lies %.2f um from the nearest spare group, over %.0f" $worst_name $worst $spare_limit]
  }
}

# VERDICT
if {$faults > 0} {
  puts "check_floorplan $level: FAIL, $faults faults"
  exit 1
}
puts "check_floorplan $level: PASS"
