source flow/ctr_part/setup.tcl
open_corners placed $::env(SDC) $corners

# CLOCK TREE
# The estimate for clock wires follows M5, which the trunks use, in place of
# the platform's average of all layers. The memories stay on the clock net, so
# that each gets a leaf of its own on the register tree.
set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_layers -clock $clock_layers
set_max_transition $clock_slew [get_clocks core_clk] -clock_path
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
detailed_placement
check_placement

# tree report
estimate_parasitics -placement
report_clock_tree $corners
foreach name [instances_of $memory] {
  foreach corner $corners {
    puts "memory clock $corner [get_full_name [get_cells $name]]"
    report_arrival -scene $corner -digits 1 [get_pins $name/clk]
  }
}

save_stage clock_tree

# TIMING REPAIR
# The port budgets count from the mean register arrival once the tree stands.
set clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_max_transition $clock_slew [get_clocks core_clk] -clock_path
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_corner_timing $corners
report_clock_tree $corners

save_stage clocked
