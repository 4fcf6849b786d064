source flow/lib/design.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl

set design ctr_top
set build_dir build/ctr_top
set macros {ctr_part fakeram7_256x32}

# FLOORPLAN
set core_margin 1.08
set partition ctr_part
set mid_channel 11.88                 ;# 44 rows between upper and lower partitions
set core_width 389.88                 ;# 7220 sites, height over width 1.099
set memory fakeram7_256x32
set memory_gap 48.0                   ;# free centre of the memory column
set row_halo 0.54
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set upper_width 1.6                   ;# M8 and M9
set upper_pitch 5.4
set bump_pitch 50.0

# SCAN
set scan_chains 16                     ;# the top's own, on the first scan ports
set scan_max_length 300
set scan_edge north
set scan_excluded_clocks {tck}
set scan_excluded_names {u_reset.pin_meta* u_reset.pin_sync* u_run_sync.*}

# PLACEMENT
set routing_layers M2-M7
set clock_layers M4-M7
set place_density 0.55

# TIMING REPAIR
set setup_margin 10
