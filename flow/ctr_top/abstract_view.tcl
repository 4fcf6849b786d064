source flow/ctr_top/setup.tcl

# Abstract of the whole block for chip integration: pins, supply pins and
# obstructions over every layer that the block uses.
set clock_tree_built 1
open_top_corners final $::env(SDC) {slow}
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/ctr_top.lef
