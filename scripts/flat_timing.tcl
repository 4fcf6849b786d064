# Flat timing and global clock skew across both levels, at one corner and in
# one mode. Each level's final netlist and parasitics come from its sign-off
# run; the partition's parasitics are read once for each copy.

set corner $::env(CORNER)                      ;# SS or FF
set mode $::env(MODE)                          ;# func or shift
set sdc $::env(SDC)                            ;# the grade's constraints of the mode
set port_limit $::env(PORT_REGISTER_LIMIT_PS)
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
read_sdc $sdc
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

# PORT REGISTERS
# The registers on each level's port paths must sit within port_limit of
# that level's mean arrival: the top's own registers on the stream ports, and
# each partition copy's registers behind its pins. Macros are left out.
proc register_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    return ""
  }
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

proc port_registers {inputs outputs} {
  set clock_pins {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      set clock_pin [register_clock_pin $pin]
      if {$clock_pin ne ""} {
        dict set clock_pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[get_property $pin is_register_clock] && ![get_property [get_cells -of_objects $pin] is_macro]} {
        dict set clock_pins [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $clock_pins]
}

proc mean_arrival {pins property} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Leaf pins inside a partition copy on the net of one of its ports.
proc inner_pins {partition port direction} {
  set prefix "[get_full_name $partition]/"
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $prefix[get_name $port]]] {
    if {[string first $prefix [get_full_name $pin]] == 0 && ![get_property $pin is_hierarchical]
        && [get_property $pin direction] eq $direction} {
      lappend pins $pin
    }
  }
  return $pins
}

set level_registers {}
set top_registers {}
foreach pin [all_registers -clock $clock -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_macro] && ![string match u_part* [get_full_name $pin]]} {
    lappend top_registers $pin
  }
}
set top_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast m_axis_tready}]
set top_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast s_axis_tready}]
lappend level_registers ctr_top $top_registers [port_registers $top_inputs $top_outputs]
foreach partition $partitions {
  set name [get_full_name $partition]
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro] && [string match $name/* [get_full_name $pin]]} {
      lappend registers $pin
    }
  }
  set inputs {}
  set outputs {}
  foreach port [get_pins -of_objects $partition] {
    if {[regexp {^(clk|scan_en|test_mode|scan_in.*|scan_out.*)$} [get_name $port]]} {
      continue
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      lappend inputs {*}[inner_pins $partition $port input]
    } elseif {$direction eq "output"} {
      lappend outputs {*}[inner_pins $partition $port output]
    }
  }
  lappend level_registers $name $registers [port_registers $inputs $outputs]
}

# MEMORY CLOCK PINS
# Each memory's clock pin must arrive within memory_limit of the mean arrival
# of its partner registers, those that launch its inputs and capture its
# outputs. In functional mode every memory over the limit is listed, and
# scripts/flat_memories.py judges the list against the pending list, so the
# verdict below leaves the memories out.
set memory_limit 16.0
set memory_over {}
set memory_worst 0.0
set memory_worst_name ""
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $memories] != 40} {
  puts "FLAT FAIL expected 40 memories, found [llength $memories]"
  exit 1
}
foreach memory $memories {
  set clock_pin ""
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $memory] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
      set clock_pin $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  set partners [port_registers $outputs {}]
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock] && ![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend partners $pin
    }
  }
  set partners [lsort -unique $partners]
  if {$clock_pin eq "" || [llength $partners] == 0} {
    puts "FLAT FAIL memory [get_full_name $memory]: no clock pin or no partner registers"
    exit 1
  }
  set offset [expr {abs([get_property $clock_pin $property] - [mean_arrival $partners $property])}]
  if {$offset >= $memory_worst} {
    set memory_worst $offset
    set memory_worst_name [get_full_name $memory]
  }
  if {$offset > $memory_limit} {
    lappend memory_over [get_full_name $memory] $offset
  }
}
if {$mode eq "func"} {
  foreach {name offset} $memory_over {
    puts [format "FLAT %s %s memory_clock_pin %.1f ps %s" $mode $corner $offset $name]
  }
}
puts [format "FLAT %s %s memory_clock_pins %.1f ps from their partner registers' mean at worst, over %d memories (limit %.0f), %s" \
  $mode $corner $memory_worst [llength $memories] $memory_limit $memory_worst_name]

set port_failed 0
foreach {level registers ports} $level_registers {
  if {[llength $registers] == 0 || [llength $ports] == 0} {
    puts "FLAT FAIL $level: [llength $registers] registers and [llength $ports] port registers found"
    exit 1
  }
  set mean [mean_arrival $registers $property]
  set worst 0.0
  set worst_pin ""
  foreach pin $ports {
    set offset [expr {abs([get_property $pin $property] - $mean)}]
    if {$offset >= $worst} {
      set worst $offset
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "FLAT %s %s port_registers %s %.1f ps from the mean of %d registers, %d port registers (limit %.1f), worst %s" \
    $mode $corner $level $worst [llength $registers] [llength $ports] $port_limit $worst_pin]
  if {$mode eq "func" && $worst > $port_limit} {
    set port_failed 1
  }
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
if {$port_failed} {
  set failed 1
}
puts [expr {$failed ? "FLAT FAIL" : "FLAT PASS"}]
exit $failed
