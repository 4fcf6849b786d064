source flow/ctr_part/setup.tcl

# One corner a session, because with several loaded every view gets the slow
# clock-to-output. The view leaves out the driving cell of the ports, which
# would otherwise be counted into every arc.
set corner $::env(VIEW_CORNER)
set timing_view 1
set clock_tree_built 1
open_corners final $::env(SDC) [list $corner]
set_propagated_clock [all_clocks]

# TIMING VIEW
set tag [dict get {slow ss typical tt fast ff} $corner]
file mkdir $build_dir/views
read_spef $build_dir/final.spef
report_clock_latency -digits 1
puts [format "insertion delay %s %.1f ps" $corner [mean_clock_arrival core_clk]]
write_timing_model -library_name ctr_part_$tag $build_dir/views/ctr_part_$tag.lib
