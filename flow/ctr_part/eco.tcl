source flow/ctr_part/setup.tcl
set clock_tree_built 1
open_corners filled $::env(SDC) $corners
crosstalk_timing
set_propagated_clock [all_clocks]
set_max_transition $clock_slew [get_clocks core_clk] -clock_path
set_routing_layers -signal $routing_layers -clock $clock_layers

# ROUTED TIMING
# The constraints are read again on the extracted wires, so that the port
# budgets count from the same reference register as sign-off.
extract_for_timing $build_dir/filled.spef
read_constraints $::env(SDC)
crosstalk_timing
set_propagated_clock [all_clocks]
set_max_transition $clock_slew [get_clocks core_clk] -clock_path
puts "port budgets from [get_full_name [lindex $outside end]]"
set_input_delay {*}[at_mean_arrival core_clk] -min -$scan_in_hold_margin [get_ports scan_in*]
report_corner_timing $corners

# ECO
# Repairs run on the extracted wires. The incremental global route plans only
# the nets that the repair touched, and the router keeps the other wires. The
# fill makes way first.
set setup_misses [llength [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 1000]]
set hold_misses [table_hold_misses]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set markers [count_route_markers $build_dir/reports/route_drc.rpt]
set route_report $build_dir/reports/route_drc.rpt
puts "eco: $setup_misses setup, $hold_misses hold, $limit_misses slew and capacitance misses, $markers route markers"
if {$setup_misses + $hold_misses + $limit_misses + $markers > 0} {
  set route_report $build_dir/reports/eco_drc.rpt
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_table_hold $eco_hold_margin
  detailed_placement
  check_placement
  global_route -end_incremental
  protect_quiet_nets $reset_registers {}
  [[ord::get_db_block] findNet clk] setNonDefaultRule NULL
  detailed_route -output_drc $route_report -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement
}

plain_timing
save_stage final

extract_for_timing $build_dir/final.spef
report_corner_timing $corners
report_clock_tree $corners
crosstalk_timing
report_corner_timing $corners crosstalk
check_route_report $route_report
