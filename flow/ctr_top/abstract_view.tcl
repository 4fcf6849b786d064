source flow/ctr_top/setup.tcl

# Abstract of the whole block for chip integration. The block is not taken
# to be placed mirrored, so its pins are checked against its own tracks only.
set clock_tree_built 1
open_top_corners final $::env(SDC) {slow}
file mkdir $build_dir/views
write_block_abstract $build_dir/views/ctr_top.lef M9 $::env(CELL_NETLISTS) 0
