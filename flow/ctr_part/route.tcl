source flow/ctr_part/setup.tcl
set clock_tree_built 1
open_corners clocked $::env(SDC) $corners
crosstalk_timing
set_propagated_clock [all_clocks]
set_max_transition $clock_slew [get_clocks core_clk] -clock_path
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
# The clock port net keeps the default rule, because the tree's doubled
# spacing would run into the die edge at the pin.
protect_quiet_nets $reset_registers {}
[[ord::get_db_block] findNet clk] setNonDefaultRule NULL
global_route -congestion_report_file $build_dir/reports/congestion.rpt

# repair on global routes
# The port budgets count from the register nearest the mean clock arrival,
# picked when the constraints are read. Read with no wires, the pick can lie
# far from the mean of the routed tree (21 ps late at the fast corner in
# release 1.2, which put hold buffers on the egress ports), so the
# constraints are read again on the global routes.
estimate_parasitics -global_routing
read_constraints $::env(SDC)
crosstalk_timing
set_propagated_clock [all_clocks]
set_max_transition $clock_slew [get_clocks core_clk] -clock_path
puts "port budgets from [get_full_name [lindex $outside end]]"
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_table_hold $hold_margin
detailed_placement
check_placement
global_route -end_incremental

# antennas
repair_antennas -ratio_margin 30
check_placement
estimate_parasitics -global_routing
report_corner_timing $corners

save_stage global_route

# DETAILED ROUTE
protect_quiet_nets $reset_registers {}
[[ord::get_db_block] findNet clk] setNonDefaultRule NULL
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
check_antennas

save_stage routed

# FILL
filler_placement $fill_cells
global_connect
check_placement

save_stage filled

# ROUTED TIMING
# The stages are written first, because extraction drops the router's patches.
extract_for_timing $build_dir/filled.spef
report_corner_timing $corners
report_clock_tree $corners
count_route_markers $build_dir/reports/route_drc.rpt
