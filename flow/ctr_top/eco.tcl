source flow/ctr_top/setup.tcl
open_top_corners routed $::env(SDC) $corners
crosstalk_timing
set_propagated_clock [all_clocks]
set_max_transition $clock_slew [get_clocks core_clk] -clock_path
set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_layers -clock $clock_layers

# ROUTED TIMING
# The port budgets count from the register nearest the mean clock arrival.
# The constraints are read again on the extracted wires, so that the repair
# takes the same reference register as sign-off, and the output budgets are
# set as sign-off times them.
extract_for_timing $build_dir/routed.spef
set clock_tree_built 1
read_signoff_budgets $::env(SDC)
coupled_hold_timing
set_propagated_clock [all_clocks]
set_max_transition $clock_slew [get_clocks core_clk] -clock_path
if {[info exists ::core] && [lindex $::core end-1] eq "-reference_pin"} {
  puts "eco: core budgets from [get_full_name [lindex $::core end]]"
}
report_corner_timing $corners

# ECO
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# ROUTER MARKERS
# Nets that the routing stage left with markers lose their wires, so that
# the incremental route lays them again. A marker at a partition pin came
# from a wire that reached the pin from another layer, so a buffer beside the
# pin lets the router come in along the pin's own track.
foreach name [route_marker_nets $build_dir/reports/route_drc.rpt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: wires of $name laid again for a router marker"
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] ne $partition || [$term isOutputSignal]} {
      continue
    }
    set pin [$term getBBox]
    set outline [$inst getBBox]
    set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    if {[$pin xMin] - [$outline xMin] < [$outline xMax] - [$pin xMax]} {
      set x [expr {[microns [$outline xMin]] - 3.0}]
    } else {
      set x [expr {[microns [$outline xMax]] + 1.0}]
    }
    set pin_name [get_full_name [get_cells [$inst getName]]]/[[$term getMTerm] getName]
    insert_buffer -load_pins [get_pins $pin_name] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
      -buffer_name eco_pin_buffer -net_name eco_pin_net
    puts "eco: buffer beside $pin_name"
  }
}

# PORT BUFFERS
# Placement buffers the ports, but leaves out trst_n, which only the TAP's
# asynchronous resets read, and sign-off found it meeting logic with no
# buffer. Every input port other than a clock source whose net reaches a cell
# other than a buffer or a delay cell gets one ahead of its loads.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set net [get_nets -of_objects $port]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set bare [lmap pin $loads {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(BUF|HB)} $cell]} continue
    set cell
  }]
  if {[llength $bare]} {
    # A bus bit's brackets stay out of the buffer's name: the parasitics
    # write them escaped, and sign-off then found no parasitics for the
    # buffer's nets.
    set buffer_name "[string map {[ _ ] _} $name]_port"
    insert_buffer -net [get_full_name $net] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name $buffer_name
    puts "eco: port buffer on $name ahead of [llength $loads] loads"
  }
}

# ELECTRICAL REPAIR
# The constraints hold scan_en and test_mode constant in each mode, and the
# timer then computes no slew on the nets behind them; sign-off still judges
# those pins and found scan-enable pins 0.26 ps over the slew limit at SS. The
# repair runs with both inputs free and keeps a margin on slew and
# capacitance, and the constraints are then read again, which sets their case
# analysis back.
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
repair_design -slew_margin 5 -cap_margin 5
read_signoff_budgets $::env(SDC)
coupled_hold_timing
set_propagated_clock [all_clocks]
set_max_transition $clock_slew [get_clocks core_clk] -clock_path
if {[llength [find_timing_paths -from [get_ports scan_en] -path_delay max]]} {
  error "eco: scan_en is not constant after the constraints were read again"
}
set before_repair [cell_masters]
repair_timing -setup -setup_margin $eco_setup_margin
set before_hold [cell_masters]

# HOLD
# Hold at FF is repaired with the router's coupling at no margin, since the
# coupling model already hastens every early edge, and then on the tables
# with the flow's margin for sign-off. Every delay keeps the setup slack with
# coupling at SS, with both corners loaded.
bar_port_wires
set checks [list coupled 0 plain $eco_hold_margin]
foreach {hold_timing hold_margin} $checks {
  hold_delays $delay_cells_fast $eco_setup_margin 8 $hold_timing $hold_margin
}

# HOLD WITHOUT ROOM
# An end that still misses hold with coupling found no delay cell that its
# setup slack at SS could take. Where the cell that drives the end's wire is a
# weak inverter or buffer, coupling both hastens that wire at FF and slows it
# at SS, so the cell is sized up once, and the delays are tried again.
proc size_up_end_drivers {} {
  coupled_hold_timing
  set sized {}
  foreach end [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 100000 \
                 -endpoint_path_count 1] {
    set pins [lreverse [[$end path] pins]]
    set driver [lindex $pins end-1]
    if {[get_property $driver direction] ne "output" || [get_property $driver is_port]} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {![regexp {^(INV|BUF)x(\d+)_(ASAP7_75t_\w+)$} [get_property $cell ref_name] -> kind size suffix]
        || $size > 2 || $name in $sized} {
      continue
    }
    set bigger [get_lib_cells -quiet */${kind}x[expr {$size + 1}]_$suffix]
    if {![llength $bigger]} {
      continue
    }
    replace_cell $cell [get_name [lindex $bigger 0]]
    lappend sized $name
    puts "eco: [get_full_name [lindex $pins end]] misses hold with coupling, $name sized up to [get_name [lindex $bigger 0]]"
  }
  return [llength $sized]
}
if {[size_up_end_drivers]} {
  foreach {hold_timing hold_margin} $checks {
    hold_delays $delay_cells_fast $eco_setup_margin 8 $hold_timing $hold_margin
  }
}

# An end that misses still takes its delay on the first input along its path,
# from the start, whose setup slack can take one: its first branch may stand
# on a port's wire, where no delay goes. An end reached from several ports
# shows one path at a time, so the rounds go on while delays are placed.
proc delays_along_paths {delay_cells setup_margin rounds} {
  set placed 0
  for {set round 0} {$round < $rounds} {incr round} {
    set count [delays_along_worst_paths $delay_cells $setup_margin]
    incr placed $count
    if {$count == 0} {
      break
    }
  }
  return $placed
}

proc delays_along_worst_paths {delay_cells setup_margin} {
  coupled_hold_timing
  set placed 0
  foreach end [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 100000 \
                 -endpoint_path_count 1] {
    set need [expr {-[$end slack] * 1e12}]
    set pins [lreverse [[$end path] pins]]
    set names [lmap pin $pins {get_full_name $pin}]
    set first [lsearch -exact $names [get_full_name [get_property $end startpoint]]]
    foreach pin [lrange $pins [expr {max($first, 0) + 1}] end] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_port] || [get_property $pin is_clock]} {
        continue
      }
      if {[delay_beside [get_full_name $pin] $delay_cells $need $setup_margin]} {
        incr placed
        puts "eco: [get_full_name [lindex $pins end]] takes its delay at [get_full_name $pin]"
        break
      }
    }
  }
  return $placed
}
delays_along_paths $delay_cells_fast $eco_setup_margin 8
remove_unloaded_buffers
set delays [added_cells $before_hold]
set repaired [lmap inst [added_cells $before_repair] {expr {$inst in $delays ? [continue] : $inst}}]
name_eco_cells $delays eco_hold
name_eco_cells $repaired eco_cell
puts "eco: [llength $repaired] repair cells, [llength $delays] hold cells"

# Cells that the repair neither added nor resized are locked, so that
# detailed placement moves only the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, [llength $locked] locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental

set route_report $build_dir/reports/eco_drc.rpt
route_eco $route_report {
  protect_quiet_nets $reset_registers [crossing_nets [crossing_paths]]
}

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
global_connect
check_placement

# FURTHER ROUNDS
# The first round's cells were timed on estimated wires, and routing them
# moves a few other wires, so the new extraction can leave some ends short.
# Further rounds on each new extraction close them.
for {set round 2} {$round <= 5} {incr round} {
  extract_for_timing $build_dir/eco.spef
  set misses [expr {[hold_misses coupled 0] + [hold_misses plain $eco_hold_margin]}]
  set slow [slow_hold_delays $eco_setup_margin]
  puts "eco: $misses hold misses and $slow hold cells on setup misses before round $round"
  if {$misses + $slow == 0} {
    break
  }
  set round_report $build_dir/reports/eco_round_${round}_drc.rpt
  set added [hold_round $delay_cells_fast $eco_setup_margin $checks $round_report {
    protect_quiet_nets $reset_registers [crossing_nets [crossing_paths]]
  } $fill_cells]
  puts "eco: [llength $added] hold cells in round $round"
  if {![llength $added] && !$::trimmed_cells} {
    report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
    break
  }
  set route_report $round_report
}

plain_timing
save_stage final

# FINAL TIMING
extract_for_timing $build_dir/final.spef
timing_views table
report_corner_timing $corners
coupled_hold_timing
report_corner_timing $corners crosstalk
plain_timing
timing_views table
plain_timing
report_clock_tree $corners
check_global_skew [clock_groups] $corners $global_skew
check_route_report $route_report
