source flow/ctr_top/setup.tcl

# Timing view of the whole block for chip integration, one corner a session,
# because with several corners loaded every view gets the slow
# clock-to-output. The view leaves out the driving cell that the constraints
# put on the inputs, which would otherwise be counted into every arc; the
# chip's own drivers stand there. The partitions are timed through their own
# view of the same corner.
set corner $::env(VIEW_CORNER)
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {}
set clock_tree_built 1
open_top_corners final $::env(SDC) [list $corner]
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# TIMING VIEW
set tag [dict get {slow ss typical tt fast ff} $corner]
file mkdir $build_dir/views
read_spef $build_dir/final.spef
puts [format "insertion delay %s %.1f ps" $corner [mean_clock_arrival core_clk]]
write_timing_model -library_name ctr_top_$tag $build_dir/views/ctr_top_$tag.lib
