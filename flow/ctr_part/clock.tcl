source flow/ctr_part/setup.tcl
open_corners placed $::env(SDC) $corners
crosstalk_timing

# CLOCK TREE
# The estimate for clock wires follows M5, which the trunks use, in place of
# the platform's average of all layers.
set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_layers -clock $clock_layers
set_max_transition $clock_slew [get_clocks core_clk] -clock_path
set gates [memory_gates]
detach_memory_gates $gates
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
detailed_placement
check_placement

# ingress registers and memory clocks
set clock_tree_built 1
read_constraints $::env(SDC)
crosstalk_timing
set_propagated_clock [all_clocks]
set_max_transition $clock_slew [get_clocks core_clk] -clock_path
estimate_parasitics -placement
hang_ingress_gates [ingress_clock_pins [data_inputs]] [lindex $outside end] $hold_margin $setup_margin $ingress_reach
estimate_parasitics -placement
hang_memory_gates $gates [list [[ord::get_db_block] findNet clk]] $memory_buffer $row_halo $memory_reach $gate_delay_cells
detailed_placement
check_placement

# SCAN RESTITCH
scan_restitch $scan_chains $scan_max_length $scan_edge $build_dir/reports/scan_chains.txt
detailed_placement
check_placement
check_flow_rules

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
read_constraints $::env(SDC)
crosstalk_timing
set_propagated_clock [all_clocks]
set_max_transition $clock_slew [get_clocks core_clk] -clock_path
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_table_hold $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_corner_timing $corners
report_clock_tree $corners
set data_ports [get_ports -regexp {(?!(clk|scan_en|test_mode|scan_in.*|scan_out.*)$).*}]
check_port_registers [get_ports $data_ports -filter "direction == input"] \
  [get_ports $data_ports -filter "direction == output"] $::env(PORT_REGISTER_LIMIT_PS)

save_stage clocked
