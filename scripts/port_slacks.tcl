set design $::env(DESIGN)                      ;# view or netlist
set corner $::env(CORNER)                      ;# SS, TT or FF
set mode $::env(MODE)                          ;# func or shift
set sdc $::env(SDC)
set output $::env(OUTPUT)
set libs $::env(PLATFORM_DIR)/lib/NLDM

proc fail {message} {
  puts "PORT SLACKS FAIL $message"
  exit 1
}

proc need {file} {
  if {![file readable $file]} {
    fail "missing $file"
  }
  return $file
}

# DESIGN
if {$design eq "view"} {
  # The view is placed in a wrapper whose ports carry the block's pin names,
  # so that the constraints find the same ports as on the netlist.
  read_liberty [need $::env(VIEW)]
  set cell [get_lib_cells */ctr_top]
  set widths {}
  set directions {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend widths $bus $bit
      dict set directions $bus $direction
    } elseif {![dict exists $directions $name]} {
      dict set directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {port direction} $directions {
    set range ""
    if {[dict exists $widths $port]} {
      set bits [dict get $widths $port]
      set range " \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
    }
    lappend declarations "  $direction$range $port;"
    lappend connections ".$port\($port\)"
  }
  set wrapper [file rootname $output].wrapper.v
  set file [open $wrapper w]
  puts $file "module ctr_top_view ([join [dict keys $directions] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  ctr_top u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ctr_top_view
} else {
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    }
    read_liberty [lindex [glob $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
  }
  read_liberty $libs/fakeram_256x128.lib
  read_liberty $libs/fakeram7_256x32.lib
  read_verilog [need $::env(PART_SIGNOFF)/layout/final.v]
  read_verilog [need $::env(TOP_SIGNOFF)/layout/final.v]
  link_design ctr_top
}

# CONSTRAINTS
# Every warning while they are read fails the run, a name that matches
# nothing among them.
set clock_tree_built 1
need $sdc
if {[info exists ::env(DRIVING_CELLS)] && !$::env(DRIVING_CELLS)} {
  proc set_driving_cell {args} {}
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set text [string trim [sta::redirect_string_end]]
if {$failed || $text ne "" || [llength [all_clocks]] == 0} {
  puts $text
  fail "$sdc does not read cleanly on the $design[expr {$failed ? ": $error" : ""}]"
}

# Ports held by case analysis are set apart as the constraints give them.
set constants {}
foreach port [get_ports *] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    dict set constants [get_full_name $port] $value
  }
}

# The view holds the memories' own derates in its checks, so the netlist
# takes them from the sign-off constraints.
if {$design eq "netlist"} {
  set file [open [need $::env(DERATES)]]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_timing_derate\s.*\[get_} $line]} {
      eval $line
    }
  }
  close $file

  # The timer passes no edge through a clock gate whose test enable is held
  # at 1, which would leave the registers behind the gates unclocked. Their
  # test enables come from test_mode alone, so shift mode is timed with it
  # free, a superset of shift mode, as flat timing does.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
  }

  set spef_top [need $::env(TOP_SIGNOFF)/parasitics/$corner.spef]
  set spef_part [need $::env(PART_SIGNOFF)/parasitics/$corner.spef]
  read_spef $spef_top
  set partitions [get_cells -filter "ref_name == ctr_part" *]
  if {[llength $partitions] != 4} {
    fail "expected 4 partition copies, found [llength $partitions]"
  }
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $spef_part
  }
}

# SLACKS
# A port's slack is that of the worst path through it: from an input to any
# register or output, and to an output from any register or input.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set file [open $output w]
puts $file "design $design $mode $corner"
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {[dict exists $clock_ports $port]} {
    continue
  }
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {[dict exists $constants $port]} {
    puts $file "port $port $direction constant [dict get $constants $port]"
    continue
  }
  set line "port $port $direction"
  foreach {check side} {setup max hold min} {
    set slack [get_property $object slack_$side]
    if {$slack eq "" || abs($slack) > 1e20} {
      append line " $check untimed"
    } else {
      append line [format " %s %.2f" $check $slack]
    }
  }
  puts $file $line
}

set through [find_timing_paths -from [all_inputs] -to [all_outputs] -group_path_count 1000 -unique_paths_to_endpoint]
puts $file "port_to_port [llength $through]"
foreach path $through {
  puts $file "port_to_port_path [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]"
}
puts $file "end"
close $file
puts "PORT SLACKS DONE $design $mode $corner"
