source flow/ctr_top/setup.tcl
open_top_corners placed $::env(SDC) $corners
crosstalk_timing
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_layers -clock $clock_layers

# Fixes a new clock buffer on the row site nearest a point and returns it.
proc clock_buffer {name master x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  place_on_row $buffer $x $y
  return $buffer
}

proc move_loads {to terms} {
  foreach term $terms {
    $term disconnect
    $term connect $to
  }
}

proc clock_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# GEOMETRY
set master [[ord::get_db] findMaster $partition]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set spine_left [expr {$core_left + [microns [$master getWidth]]}]
set spine_right [expr {$core_right - [microns [$master getWidth]]}]
set centre_x [expr {($spine_left + $spine_right) / 2}]
set gate [$block findInst u_clock_gate.u_icg]
if {$gate eq "NULL"} {
  error "no root clock gate u_clock_gate.u_icg"
}
set centre_y [microns [lindex [$gate getLocation] 1]]

# ENABLE FLOP
# The flop that drives the root gate's enable, and the cells between them,
# stand beside the gate.
set term [$gate findITerm ENA]
set step 1
while 1 {
  set driver {}
  foreach other [[$term getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    error "the root gate's enable has no driver"
  }
  set kind [[$driver getMaster] getName]
  place_on_row $driver [expr {$centre_x - 2.0 - 1.5 * $step}] $centre_y
  puts "enable path: [$driver getName] ($kind)"
  if {[regexp {^(SDF|DFF)} $kind]} {
    break
  }
  $driver setPlacementStatus PLACED
  set term [$driver findITerm A]
  incr step
}
detailed_placement

# CLOCK TRUNK
# The clock enters at the south edge. Buffers along the centre line, beside
# the memory column, carry it to the root gate.
set port_net [$block findNet clk]
set free_loads {}
foreach term [$port_net getITerms] {
  if {[$term getInst] ne $gate} {
    lappend free_loads $term
  }
}
set trunk_gap [expr {$centre_y / ($trunk_buffers + 1)}]
set source $port_net
for {set index 1} {$index <= $trunk_buffers} {incr index} {
  set buffer [clock_buffer clk_trunk_$index $clock_root_buffer [expr {$centre_x - 8.0}] [expr {$index * $trunk_gap}]]
  [$buffer findITerm A] connect $source
  set source [clock_net clk_trunk_net_$index]
  [$buffer findITerm Y] connect $source
}
move_loads $source [list [$gate findITerm CLK]]

# The registers on the free-running clock get a branch of their own beside
# the gate, so that they can be delayed like the gated ones.
set free_buffer [clock_buffer clk_free_root $clock_root_buffer [expr {$centre_x - 2.0}] [expr {$centre_y - 1.08}]]
[$free_buffer findITerm A] connect $source
set free_net [clock_net clk_free]
[$free_buffer findITerm Y] connect $free_net
move_loads $free_net $free_loads

# H-TREE
# The gate feeds two branches: one buffer at each side of the spine drives the
# two partition clock pins beside it, which stand symmetrically about the
# centre line, and the spine's own tree hangs on a root buffer beside the gate.
set gated_net [[$gate findITerm GCLK] getNet]
set west_pins {}
set east_pins {}
set spine_loads {}
foreach term [$gated_net getITerms] {
  set inst [$term getInst]
  if {$inst eq $gate} {
    continue
  }
  set kind [[$inst getMaster] getName]
  if {$kind eq $partition} {
    if {[microns [lindex [$inst getLocation] 0]] < $centre_x} {
      lappend west_pins $term
    } else {
      lappend east_pins $term
    }
  } else {
    lappend spine_loads $term
  }
}
if {[llength $west_pins] != 2 || [llength $east_pins] != 2} {
  error "expected two partition clock pins at each side of the spine"
}

set htree_root [clock_buffer clk_htree_root $clock_root_buffer [expr {$centre_x + 0.5}] $centre_y]
[$htree_root findITerm A] connect $gated_net
set htree_net [clock_net clk_htree]
[$htree_root findITerm Y] connect $htree_net
set buffer_width [microns [[[ord::get_db] findMaster $clock_root_buffer] getWidth]]
foreach side {west east} pins [list $west_pins $east_pins] \
        x [list [expr {$spine_left + 0.5}] [expr {$spine_right - 0.5 - $buffer_width}]] {
  set buffer [clock_buffer clk_htree_$side $clock_root_buffer $x $centre_y]
  [$buffer findITerm A] connect $htree_net
  set net [clock_net clk_part_$side]
  [$buffer findITerm Y] connect $net
  move_loads $net $pins
}

# The spine's clock gates and its directly clocked registers get a root
# buffer each, so that a delay ahead of the direct registers' root serves all
# of them at once.
set gate_loads {}
set direct_loads {}
foreach term $spine_loads {
  if {[string match ICG* [[[$term getInst] getMaster] getName]]} {
    lappend gate_loads $term
  } else {
    lappend direct_loads $term
  }
}
set spine_buffer [clock_buffer clk_spine_root $clock_root_buffer [expr {$centre_x + 0.5}] [expr {$centre_y + 1.08}]]
[$spine_buffer findITerm A] connect $gated_net
set spine_net [clock_net clk_spine]
[$spine_buffer findITerm Y] connect $spine_net
move_loads $spine_net $gate_loads

# The registers that capture the partitions' outputs come off the direct
# root onto one of their own, which is delayed less, so that the paths out of
# the partitions gain hold and the paths into them keep theirs.
set captures [boundary_captures $partition]
set capture_loads {}
set others {}
foreach term $direct_loads {
  if {[dict exists $captures [[$term getInst] getName]]} {
    lappend capture_loads $term
  } else {
    lappend others $term
  }
}
set direct_loads $others

set direct_buffer [clock_buffer clk_direct_root $clock_root_buffer [expr {$centre_x + 0.5}] [expr {$centre_y - 1.08}]]
[$direct_buffer findITerm A] connect $gated_net
set direct_net [clock_net clk_direct]
[$direct_buffer findITerm Y] connect $direct_net
move_loads $direct_net $direct_loads

set capture_buffer [clock_buffer clk_capture_root $clock_root_buffer [expr {$centre_x - 2.0}] [expr {$centre_y + 1.08}]]
[$capture_buffer findITerm A] connect $gated_net
set capture_net [clock_net clk_capture]
[$capture_buffer findITerm Y] connect $capture_net
move_loads $capture_net $capture_loads
puts "spine roots: [llength $gate_loads] clock gates, [llength $direct_loads] direct registers, [llength $capture_loads] boundary capture registers"

# The tree builder would balance the memories' own gates as leaves, so they
# come off the clock until the register tree stands.
set gates [memory_gates]
detach_memory_gates $gates

# REGISTER TREES
# Every clock gate behind the two roots needs its output listed, or its
# registers get no tree.
set tree_nets {}
set nets {clk_spine clk_direct clk_capture clk_free}
while {[llength $nets] > 0} {
  set nets [lassign $nets name]
  lappend tree_nets $name
  foreach term [[$block findNet $name] getITerms] {
    set inst [$term getInst]
    if {![$term isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
# The TAP's clock gets a tree of its own too: sign-off found the tck port
# driving its registers with no buffer between, over the clock slew limit.
set tck_net [[$block findBTerm tck] getNet]
lappend tree_nets [$tck_net getName]
puts "register trees on [llength $tree_nets] nets"
set_max_transition $clock_slew [get_clocks core_clk] -clock_path
set_max_transition $clock_slew [get_clocks tck] -clock_path
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers

# INSERTION DELAY
# The partitions' registers see the top's wire to the clock pin plus the
# insertion delay inside the partition, and the spine's tree leaves its direct
# registers well ahead of those behind clock gates. Buffers ahead of the early
# leaves bring every leaf to the arrival that most registers already have,
# and the free-running branch and the H-tree are delayed to the same mean.
set clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set groups [clock_groups]
dict for {root arrival} [group_means $groups slow] {
  puts [format "mean arrival before %s %.1f ps" $root $arrival]
}
set spine_times [lsort -real [arrivals [dict get $groups clk_spine] slow]]
set target [lindex $spine_times [expr {int($target_share * [llength $spine_times])}]]
puts [format "target arrival %.1f ps" $target]

# The register branches are delayed until their late registers reach the
# target, as the spine's are, and the H-tree until its mean does.
proc branch_arrival {groups root share} {
  if {$root eq "clk_htree"} {
    return [dict get [group_means $groups slow] $root]
  }
  set times [lsort -real [arrivals [dict get $groups $root] slow]]
  return [lindex $times [expr {int($share * [llength $times])}]]
}
foreach root {clk_free clk_direct clk_htree} {
  set count 0
  set step $delay_step
  set arrival [branch_arrival $groups $root $target_share]
  while {$target - $arrival > $step / 2} {
    insert_buffer -load_pins [get_pins ${root}_root/A] -buffer_cell $delay_buffer \
      -buffer_name ${root}_delay -net_name ${root}_delay_net
    incr count
    estimate_parasitics -placement
    set before $arrival
    set arrival [branch_arrival $groups $root $target_share]
    set step [expr {$arrival - $before}]
    if {$step <= 0} {
      error "a delay buffer on $root added no delay"
    }
  }
  puts "$root: $count delay buffers"
}

# boundary capture
# The capture branch is delayed while its late registers still arrive no
# later than the partitions' earliest register at the slow corner, less the
# lead. A delay step is about 23 ps, and a branch rounded to the nearest
# step stood up to 13 ps after its target, where the boundary kept 74 hold
# buffers.
set groups [clock_groups]
set capture_target [expr {[partition_launch [dict get $groups clk_htree] slow] - $boundary_lead}]
puts [format "capture target %.1f ps, %.1f ps before the target arrival" $capture_target [expr {$target - $capture_target}]]
set count 0
set step $delay_step
set arrival [branch_arrival $groups clk_capture $target_share]
while {$capture_target - $arrival >= $step} {
  insert_buffer -load_pins [get_pins clk_capture_root/A] -buffer_cell $delay_buffer \
    -buffer_name clk_capture_delay -net_name clk_capture_delay_net
  incr count
  estimate_parasitics -placement
  set before $arrival
  set arrival [branch_arrival $groups clk_capture $target_share]
  set step [expr {$arrival - $before}]
  if {$step <= 0} {
    error "a delay buffer on clk_capture added no delay"
  }
}
puts [format "clk_capture: %d delay buffers, late registers at %.1f ps" $count $arrival]

# gates
# A clock gate whose registers all arrive early is delayed as a whole by one
# delay cell ahead of its clock pin, sized to what its latest register lacks.
# The gate's pin is a light load, so a slow delay cell serves where buffers on
# its output would take two to four cells.
set delay_cells {}
foreach {cell delay} $gate_delay_cells {
  lappend delay_cells [list $cell $delay]
}
for {set round 1} {$round <= $leaf_rounds} {incr round} {
  set early 0
  foreach gate [gates_below clk_spine] {
    set pins [gate_registers $gate]
    if {[llength $pins] == 0} {
      continue
    }
    set lack [expr {$target - [tcl::mathfunc::max {*}[arrivals $pins slow]]}]
    set chosen {}
    foreach entry $delay_cells {
      if {[lindex $entry 1] <= $lack + $delay_step / 4} {
        set chosen [lindex $entry 0]
        break
      }
    }
    if {$chosen ne ""} {
      insert_buffer -load_pins [get_pins [get_full_name [get_cells [$gate getName]]]/CLK] -buffer_cell $chosen \
        -buffer_name clk_gate_delay -net_name clk_gate_delay_net
      incr early
    }
  }
  puts "gate round $round: $early gates delayed"
  if {$early == 0} {
    break
  }
  estimate_parasitics -placement
}

# leaves
# A leaf's delay buffer is the cell that drives the leaf, so that the leaf
# keeps the slew that the tree builder gave it.
proc leaf_driver_master {net} {
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == output"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match BUF* $master]} {
      return $master
    }
  }
  return $::delay_buffer
}
set groups [clock_groups]
set registers [concat [dict get $groups clk_spine] [dict get $groups clk_direct] [dict get $groups clk_free]]
for {set round 1} {$round <= $leaf_rounds} {incr round} {
  set leaves [dict create]
  foreach pin $registers time [arrivals $registers slow] {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [list $pin $time]
  }
  set early 0
  dict for {net sinks} $leaves {
    if {[mean [lmap sink $sinks {lindex $sink 1}]] < $target - $delay_step / 2} {
      insert_buffer -load_pins [lmap sink $sinks {lindex $sink 0}] -buffer_cell [leaf_driver_master $net] \
        -buffer_name clk_leaf_delay -net_name clk_leaf_delay_net
      incr early
    }
  }
  puts "leaf round $round: $early of [dict size $leaves] leaves delayed"
  if {$early == 0} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
check_placement

# ingress registers
# The port budgets need the reference register, so the constraints are read
# on the balanced tree. The partitions' outputs count as inputs here.
read_constraints $::env(SDC)
crosstalk_timing
set_propagated_clock [all_clocks]
set_max_transition $clock_slew [get_clocks core_clk] -clock_path
estimate_parasitics -placement
set sources [data_inputs]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $partition"] -filter "direction == output"] {
  lappend sources $pin
}
hang_ingress_gates [ingress_clock_pins $sources] [lindex $::core end] $hold_margin $setup_margin $ingress_reach

# memory clocks
estimate_parasitics -placement
hang_memory_gates $gates [list $spine_net $direct_net] $memory_buffer $row_halo $memory_reach $gate_delay_cells
detailed_placement
check_placement

# SCAN RESTITCH
scan_restitch $scan_chains $scan_max_length $scan_edge $build_dir/reports/scan_chains.txt
detailed_placement
check_placement
check_flow_rules

estimate_parasitics -placement
set groups [clock_groups]
report_clock_tree $corners
report_global_skew $groups $corners
foreach corner $corners {
  set inside [partition_delays [dict get $groups clk_htree] $corner]
  puts [format "partition clock pins at %s, insertion delay inside %.1f to %.1f ps" $corner {*}$inside]
  foreach pin [dict get $groups clk_htree] {
    report_arrival -scene $corner -digits 1 $pin
  }
}

save_stage clock_tree

# TIMING REPAIR
# The port budgets count from the mean register arrival once the tree stands.
read_constraints $::env(SDC)
crosstalk_timing
set_propagated_clock [all_clocks]
set_max_transition $clock_slew [get_clocks core_clk] -clock_path
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_behind_ports $hold_margin
remove_unloaded_buffers
detailed_placement
check_placement

estimate_parasitics -placement
report_corner_timing $corners
report_clock_tree $corners
check_port_registers [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast m_axis_tready}] \
  [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast s_axis_tready}] $::env(PORT_REGISTER_LIMIT_PS)

save_stage clocked
check_global_skew [clock_groups] $corners $global_skew
