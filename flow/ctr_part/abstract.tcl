source flow/ctr_part/setup.tcl

# The view leaves out the driving cell of the ports, which would otherwise be
# counted into every arc.
set timing_view 1
open_stage placed $::env(SDC)

# EARLY ABSTRACT
file mkdir $build_dir/abstract
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $build_dir/abstract/ctr_part.lef
write_timing_model -library_name ctr_part $build_dir/abstract/ctr_part.lib
