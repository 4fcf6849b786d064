set set_dir $::env(HANDOFF_SET)
set corner $::env(CORNER)                      ;# SS, TT or FF
set sdc $::env(SDC)
set share_limit $::env(UNANNOTATED_SHARE)      ;# percent of the drivers
set libs $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# The releases are named, as the kit holds two of some libraries.
foreach vt {LVT SLVT RVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeram7_256x32.lib

# NETLISTS
read_verilog $set_dir/ctr_part.v
read_verilog $set_dir/ctr_top.v
link_design ctr_top

set partitions {u_part0 u_part1 u_part2 u_part3}
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {$cell eq "" || [get_property $cell ref_name] ne "ctr_part"} {
    puts "HANDOFF PROBLEM no ctr_part instance $partition"
  }
}
set others [get_cells -quiet -filter "ref_name == ctr_part" *]
if {[llength $others] != [llength $partitions]} {
  puts "HANDOFF PROBLEM [llength $others] ctr_part instances, expected [llength $partitions]"
}

# PARASITICS
read_spef $set_dir/ctr_top_$corner.spef
foreach partition $partitions {
  read_spef -path $partition $set_dir/ctr_part_$corner.spef
}

# Unannotated drivers are allowed up to a share of all drivers, as long as
# their nets have no load. The sign-off extraction leaves out nets without
# wires, such as an adder's unused carry output.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set partial 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend unannotated $name
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count] || $count != [llength $unannotated]} {
  puts "HANDOFF PROBLEM can't read the annotation report"
}
set loaded 0
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [$pin net]
  } else {
    set net [get_nets -quiet -of_objects [get_ports $name]]
  }
  if {$net ne "" && $net ne "NULL" && ([llength [get_pins -of_objects $net]] > 1
                                       || [get_ports -quiet -of_objects $net] ne "")} {
    incr loaded
  }
}
set drivers [llength [get_ports -quiet -filter "direction != output" *]]
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [get_property $pin direction] in {output bidirect tristate}} {
    incr drivers
  }
}
# The spare cells' outputs are open, so they have no net in the extraction
# either; they stay out of the share.
set spares [llength [lsearch -all -regexp $unannotated {(^|/)spare_}]]
set share [expr {100.0 * ([llength $unannotated] - $spares) / $drivers}]
puts [format "HANDOFF parasitics %d of %d drivers unannotated (%.2f%% without the %d open spare outputs), %d of them with a load, %d partly annotated" \
  [llength $unannotated] $drivers $share $spares $loaded $partial]
if {$share > $share_limit || $loaded > 0 || $partial > 0} {
  puts "HANDOFF PROBLEM parasitics beyond the limit of $share_limit% unannotated drivers without a load"
}

# CONSTRAINTS
read_sdc $sdc
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 3
puts [format "HANDOFF slack setup %.1f hold %.1f" [worst_slack -max] [worst_slack -min]]
puts "HANDOFF DONE"
