source flow/ctr_part/setup.tcl
open_stage scan_swap $::env(SDC)
crosstalk_timing

# GLOBAL PLACEMENT
set_routing_layers -signal $routing_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density

save_stage global_place

# SCAN STITCH AND SPARES
scan_stitch $scan_chains $scan_max_length $scan_edge $build_dir/reports/scan_chains.txt
insert_spares $spare_pitch
check_flow_rules

save_stage scan_stitch

# DETAILED PLACEMENT
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

save_stage detail_place

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

save_stage placed
