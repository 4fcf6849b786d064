source flow/ctr_part/setup.tcl

# The view leaves out the driving cell of the ports, which would otherwise be
# counted into every arc.
set timing_view 1
open_stage placed $::env(SDC)
plain_timing

# EARLY ABSTRACT
file mkdir $build_dir/abstract
estimate_parasitics -placement
write_block_abstract $build_dir/abstract/ctr_part.lef M6 $::env(CELL_NETLISTS) 1
write_timing_model -library_name ctr_part $build_dir/abstract/ctr_part.lib
