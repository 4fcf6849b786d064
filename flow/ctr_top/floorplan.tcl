source flow/ctr_top/setup.tcl
open_top_netlist $::env(NETLIST) $::env(SDC)

# DIE AND ROWS
set master [[ord::get_db] findMaster $partition]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]
set core_right [expr {$core_margin + $core_width}]
set spine_width [expr {$core_width - 2 * $partition_width}]
set core_top [expr {$core_margin + 2 * $partition_height + $mid_channel}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The partition pins are on M4, so every copy stands on the M4 track pitch,
# upright or mirrored, as the partition height is an odd number of half pitches.
set track 0.048
set lower [expr {ceil($core_margin / $track) * $track}]
set upper [expr {floor(($core_top - $partition_height) / $track) * $track}]
set spine_left [expr {$core_margin + $partition_width}]
set spine_right [expr {$spine_left + $spine_width}]
set centre_x [expr {$spine_left + $spine_width / 2}]
set channel_bottom [expr {$lower + $partition_height}]
set channel_top $upper
set centre_y [expr {($channel_bottom + $channel_top) / 2}]

# PARTITIONS
# Two by two around the spine. The copies are mirrored so that every pin group
# faces the spine and lies against the mid channel.
set partitions [instances_of $partition]
if {[llength $partitions] != 4} {
  error "expected 4 instances of $partition, found [llength $partitions]"
}
set east [expr {$core_right - $partition_width}]
foreach name $partitions \
        location [list [list $core_margin $upper] [list $east $upper] \
                       [list $core_margin $lower] [list $east $lower]] \
        orientation {R0 MY MX R180} {
  place_macro -macro_name $name -location $location -orientation $orientation
}

# MEMORY COLUMN
# The linear memories stand on the centre line, four above and four below a
# free middle that holds the root clock gate and lets the data path cross the
# spine. They alternate in facing west and east to share out their pins.
set memories [instances_of $memory]
if {[llength $memories] != 8} {
  error "expected 8 instances of $memory, found [llength $memories]"
}
set master [[ord::get_db] findMaster $memory]
set memory_width [microns [$master getWidth]]
set memory_height [microns [$master getHeight]]
set column_x [expr {$centre_x - $memory_width / 2}]
# The first read data pin lies 48 nm above a memory's foot, so stacked
# memories keep a gap, or the pin cannot be reached beside the one below.
set memory_step [expr {$memory_height + $memory_spacing}]
for {set index 0} {$index < 4} {incr index} {
  set above [expr {$centre_y + $memory_gap / 2 + $index * $memory_step}]
  set below [expr {$centre_y - $memory_gap / 2 - $index * $memory_step - $memory_height}]
  set orientation [expr {$index % 2 ? "MY" : "R0"}]
  foreach name [list [lindex $memories $index] [lindex $memories [expr {$index + 4}]]] y [list $above $below] {
    place_macro -macro_name $name -orientation $orientation \
      -location [list $column_x [expr {round($y / $track) * $track}]]
  }
}

# ROOT CLOCK GATE
# The gate between the clock port and the partition clock pins stands at the
# die centre, so that its tree reaches the four pins alike.
set root_gate {}
foreach term [[[ord::get_db_block] findNet clk] getITerms] {
  set gate [$term getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] getName] eq $partition} {
      lappend root_gate $gate
      break
    }
  }
}
if {[llength $root_gate] != 1} {
  error "expected one clock gate between the clock port and the partitions, found [llength $root_gate]"
}
place_on_row [lindex $root_gate 0] [expr {$centre_x - 2.0}] $centre_y

# CHANNELS
# The mid channel beside the partitions is left without rows, for wires alone.
remove_rows [list $core_margin $channel_bottom $spine_left $channel_top]
remove_rows [list $spine_right $channel_bottom $core_right $channel_top]

# PINS
# Ingress enters west and egress leaves east, both through the mid channel.
# Clock and reset come from the south on the centre line, next to the TAP, and
# scan from the north.
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
  -region bottom:[expr {$centre_x - 1}]-[expr {$centre_x + 3}]
set_io_pin_constraint -pin_names [get_ports s_axis_*] -region left:$channel_bottom-$channel_top
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:$channel_bottom-$channel_top
set_io_pin_constraint -pin_names [get_ports {tck trst_n tms tdi tdo}] \
  -region bottom:[expr {$centre_x - 30}]-[expr {$centre_x - 5}]
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}] \
  -region top:$spine_left-$spine_right
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance 0 -min_distance 1 -min_distance_in_tracks

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $row_halo \
  -halo_width_y $row_halo

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 and M6 serve the spine alone, since the partitions block them. M7 crosses
# everything at a fixed pitch and lands on the partitions' M6 pins, and M8 and
# M9 form the mesh under the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.224 -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing 1.0 -pitch $upper_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing 1.0 -pitch $upper_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# The memories bring their supply on M4, which the M5 straps cross. The grid's
# halo stays just inside the row halo, since the grid may not reach a row.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory \
  -halo [lrepeat 4 [expr {$row_halo - 0.04}]]
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

# BUMPS
# A 50 um array centred on the die, VDD and VSS in a checkerboard. The table
# gives each bump centre and its net.
file mkdir $build_dir/reports
set columns [expr {int(($die_width - $bump_pitch / 2) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $bump_pitch / 2) / $bump_pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set table [open $build_dir/reports/bumps.txt w]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    puts $table [format "%.3f %.3f %s" [expr {$first_x + $column * $bump_pitch}] [expr {$first_y + $row * $bump_pitch}] $net]
  }
}
close $table

save_stage floorplan

# SCAN SWAP
open_clock_gates
scan_swap [scan_exclusions $scan_excluded_clocks $scan_excluded_names]

# UNITS
# The swap replaces the flops, so the guides are made after it. The placer
# keeps every other cell out of a guide's box, so only units without logic of
# their own are guided: test control at the south end, beside the TAP pins,
# each partition's boundary registers against its pin group, and the
# configuration registers north of the upper pin groups. The rest follows its
# pins along the spine at the low placement density.
set west_edge [expr {$spine_left + $boundary_width}]
set east_edge [expr {$spine_right - $boundary_width}]
set upper_group [expr {$channel_top + $pin_group_height}]
set lower_group [expr {$channel_bottom - $pin_group_height}]
guide_unit test {u_tap. u_reset. u_bist_ctrl. u_mbist. u_run_sync.} \
  [list $spine_left $core_margin $spine_right [expr {$core_margin + $test_band}]]
guide_unit boundary0 {g_boundary[0].} [list $spine_left $channel_top $west_edge $upper_group]
guide_unit boundary1 {g_boundary[1].} [list $east_edge $channel_top $spine_right $upper_group]
guide_unit boundary2 {g_boundary[2].} [list $spine_left $lower_group $west_edge $channel_bottom]
guide_unit boundary3 {g_boundary[3].} [list $east_edge $lower_group $spine_right $channel_bottom]
guide_unit config {u_regs.} [list $spine_left $upper_group $spine_right [expr {$upper_group + $config_height}]]

save_stage scan_swap
