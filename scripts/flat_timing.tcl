# Flat timing and global clock skew across both levels, at one corner and in
# one mode. Each level's final netlist and parasitics come from its sign-off
# run; the partition's parasitics are read once for each copy.

set corner $::env(CORNER)                      ;# SS or FF
set mode $::env(MODE)                          ;# func or shift
set part_dir $::env(PART_SIGNOFF)
set top_dir $::env(TOP_SIGNOFF)
set libs $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
  read_liberty [lindex [glob $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
}
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeram7_256x32.lib

# NETLISTS AND PARASITICS
read_verilog $part_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design ctr_top

read_spef $top_dir/parasitics/$corner.spef
set partitions [get_cells -filter "ref_name == ctr_part" *]
if {[llength $partitions] != 4} {
  puts "FLAT FAIL expected 4 partition copies, found [llength $partitions]"
  exit 1
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $part_dir/parasitics/$corner.spef
}

# CONSTRAINTS
# In shift mode the timer passes no edge through a clock gate whose test
# enable is held at 1, which would leave every register behind the gates
# untimed. The test enables of the gates come from test_mode, so shift mode is
# timed with test_mode left free: both of its values are timed, a superset of
# shift mode, while scan_en stays at 1 and selects every scan path.
set ::clock_tree_built 1
read_sdc constraints/ctr_top_$mode.sdc
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}
set_propagated_clock [all_clocks]

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# GLOBAL SKEW
# Every register and memory clock pin of the mode's clock, the partitions'
# own included. The slow corner is read at its late arrival and the fast one
# at its early arrival. Every clock pin must have an arrival, which shows that
# no register is left untimed; the skew limit is for core_clk.
set clock [dict get {func core_clk shift scan_clk} $mode]
set property [dict get {SS arrival_max_rise FF arrival_min_rise} $corner]
set arrivals {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set arrival [get_property $pin $property]
  if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
    lappend arrivals $arrival
  }
}
set pin_count [llength [all_registers -clock $clock -clock_pins]]
if {[llength $arrivals] != $pin_count || $pin_count == 0} {
  puts "FLAT FAIL [expr {$pin_count - [llength $arrivals]}] of $pin_count clock pins have no arrival"
  exit 1
}
set earliest [lindex $arrivals 0]
set latest $earliest
foreach arrival $arrivals {
  set earliest [expr {min($earliest, $arrival)}]
  set latest [expr {max($latest, $arrival)}]
}
set skew [expr {$latest - $earliest}]

# MEMORY CLOCK GATES
# Each memory's gate closes its latch at its own clock pin, which hangs ahead
# of the registers' leaves, so its enable's setup is given on its own. Every
# one of the 40 must be timed.
set gate_enables [get_pins -hierarchical *u_sram.u_clock_gate.u_icg/ENA]
if {[llength $gate_enables] != 40} {
  puts "FLAT FAIL expected 40 memory clock gate enables, found [llength $gate_enables]"
  exit 1
}
set gate_setup inf
foreach pin $gate_enables {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    puts "FLAT FAIL memory clock gate enable [get_full_name $pin] is not timed"
    exit 1
  }
  set gate_setup [expr {min($gate_setup, $slack)}]
}

# VERDICT
set limit_skew 100.0
set failed 0
puts [format "FLAT %s %s setup_wns %.1f ps" $mode $corner $setup]
puts [format "FLAT %s %s hold_wns %.1f ps" $mode $corner $hold]
puts [format "FLAT %s %s memory_gate_enable_setup %.1f ps over %d gates" $mode $corner $gate_setup [llength $gate_enables]]
if {$mode eq "func"} {
  puts [format "FLAT %s %s global_skew %.1f ps over %d clock pins (limit %.0f)" \
    $mode $corner $skew $pin_count $limit_skew]
} else {
  puts [format "FLAT %s %s global_skew %.1f ps over %d clock pins (no limit in shift mode)" \
    $mode $corner $skew $pin_count]
}
if {$setup < 0 || $hold < 0} {
  set failed 1
}
if {$mode eq "func" && $skew > $limit_skew} {
  set failed 1
}
puts [expr {$failed ? "FLAT FAIL" : "FLAT PASS"}]
exit $failed
