source flow/ctr_top/setup.tcl
open_top_corners clocked $::env(SDC) $corners
crosstalk_timing
set_propagated_clock [all_clocks]
set_max_transition $clock_slew [get_clocks core_clk] -clock_path
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# Over the partitions only M7 is open, since their abstracts block M1 to M6.
set layer_adjustment 0.25
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
protect_clock_trunk $partition
set crossings [crossing_paths]
protect_quiet_nets $reset_registers [crossing_nets $crossings]
global_route -congestion_report_file $build_dir/reports/congestion.rpt

# repair on global routes
# The port budgets count from the register nearest the mean clock arrival,
# which is picked when the constraints are read. They are read a second time
# once the routes give the wires, because a pick made on the tree's estimate
# left input hold 12 ps short at sign-off.
estimate_parasitics -global_routing
set clock_tree_built 1
read_constraints $::env(SDC)
crosstalk_timing
set_propagated_clock [all_clocks]
set_max_transition $clock_slew [get_clocks core_clk] -clock_path
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_behind_ports $hold_margin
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
protect_quiet_nets $reset_registers [crossing_nets $crossings]
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
check_antennas

save_stage routed

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
global_connect
check_placement

save_stage final

# ROUTED TIMING
# The stages are written first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corner_timing $corners
report_clock_tree $corners
write_spef $build_dir/final.spef
check_global_skew [clock_groups] $corners $global_skew
# The ECO stage routes the nets of any marker again and checks the result.
count_route_markers $build_dir/reports/route_drc.rpt
