source flow/lib/design.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source flow/lib/corners.tcl
source flow/lib/abstract.tcl
source flow/lib/memory_clock.tcl
source flow/lib/spares.tcl
source flow/lib/noise.tcl
source flow/lib/eco.tcl
source flow/ctr_top/partition.tcl
source flow/ctr_top/skew.tcl
source flow/ctr_top/crossings.tcl
source flow/ctr_top/ports.tcl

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
set memory_spacing 0.96               ;# between stacked memories, 20 M4 tracks
set row_halo 0.54
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# UNITS
set boundary_width 20.0
set pin_group_height 80.0             ;# boundary registers beside each pin group
set config_height 20.0
set test_band 30.0

# CROSSINGS
set synchronizer_flops {u_run_sync.stage1* u_tap.done_meta* u_reset.pin_meta*}
set synchronizer_reach 5.0            ;# from the launching register or the pin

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
set pad_size 16.0                     ;# bump pad, where the drop analysis feeds the straps

# SCAN
# The top's own chains take the first scan ports, so their count comes from
# the package that sizes the ports.
set package [open rtl/ctr_pkg.sv]
if {![regexp {SCAN_CHAINS_TOP\s*=\s*(\d+)} [read $package] -> scan_chains]} {
  error "rtl/ctr_pkg.sv sets no SCAN_CHAINS_TOP"
}
close $package
set scan_max_length 300
set scan_edge north
set scan_excluded_clocks {tck}
set scan_excluded_names {u_reset.pin_meta* u_reset.pin_sync* u_run_sync.*}

# PLACEMENT
set routing_layers M2-M7
set clock_layers M4-M7
set reset_registers {u_reset.rst_n_core* u_reset.rst_n_part* u_reset.reset_active*}
set place_density 0.20                ;# near the spine's use, so cells spread along it
set ingress_data_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast}
set capture_reach 60.0                ;# from a port's entry into the spine to its capture register

# SPARES
# At most 44 by 54 um over the spine, which holds every register within half a
# grid cell's diagonal, 35 um, of a group.
set spare_pitch {44.0 54.0}

# TIMING REPAIR
set setup_margin 10

# CLOCK TREE
set corners {slow fast}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set memory_buffer BUFx8_ASAP7_75t_L
set ingress_reach 100.0               ;# from an ingress gate to its new tap
set memory_reach 100.0                ;# from a memory's clock gate to its tap on the tree
set delay_buffer BUFx4_ASAP7_75t_L    ;# steps that match the partitions' insertion delay
set delay_step 20.0
set gate_delay_cells {
  HB4xp67_ASAP7_75t_L 60.0
  HB3xp67_ASAP7_75t_L 48.0
  HB2xp67_ASAP7_75t_L 36.0
  HB1xp67_ASAP7_75t_L 26.0
  BUFx2_ASAP7_75t_L 18.0
}                                     ;# with their delay at SS into a gate's clock pin
# The last 5% of the spine's registers sit behind 18 clock gates whose own
# trees span registers spread along the spine, 121 to 174 ps from gate to
# register at SS. At a share of 0.97 the target fell inside that tail, 11 ps
# later than on release 1.4's placement, and every other gate and leaf was
# delayed up to it (runs/2026-12-24-release-1.6.rst).
set target_share 0.95                 ;# of the spine's registers at or before the target arrival
set leaf_rounds 10
set trunk_buffers 2                   ;# from the clock pin to the root gate
set clock_slew 60
set global_skew 100                   ;# both levels' registers at each corner
# Hold repair pads every end that meets hold at FF by less than 30 ps (its
# 10 ps margin and 20 ps more), and the paths out of the partitions start
# near 10 ps there. Their capture registers are brought at least this far
# ahead of the partitions' earliest register at SS.
set boundary_lead 10
set hold_margin 10

# ECO
# On release 1.0, sign-off read the worst hold slack 1.0 ps below the flow's
# final figure at FF and 1.2 ps above it at SS, so the ECO keeps 2 ps.
set eco_hold_margin 2
set eco_setup_margin 5
# The kit's slew limit is 320 ps. The ECO's delay cells keep 30 ps under it
# at their inputs, for the routed wires; sign-off found 389 ps at SS at the
# input of one cell that the first version put beside a memory pin.
set eco_slew_limit 290
# Delay cells for hold with coupling, with their delay at FF and their late
# delay at SS with coupling, which the setup slack must hold. An HB4 into a
# gate took 90 ps at SS with coupling, half again its delay on the tables.
set delay_cells_fast {
  HB1xp67_ASAP7_75t_L 10.0 40.0
  HB2xp67_ASAP7_75t_L 16.0 56.0
  HB3xp67_ASAP7_75t_L 22.0 74.0
  HB4xp67_ASAP7_75t_L 28.0 93.0
}
