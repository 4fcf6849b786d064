source flow/ctr_part/setup.tcl
set clock_tree_built 1
open_corners final $::env(SDC) {slow}
set_propagated_clock [all_clocks]

# HAND-OFF
file mkdir $build_dir/views
write_block_abstract $build_dir/views/ctr_part.lef M6 $::env(CELL_NETLISTS) 1
write_verilog $build_dir/views/ctr_part.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/views/ctr_part.spef
