set view $::env(VIEW)
set sdc $::env(SDC)
set wrapper $::env(WRAPPER)

read_liberty $view
set cells [get_lib_cells */*]
if {[llength $cells] != 1} {
  puts "HANDOFF PROBLEM [llength $cells] cells in $view, expected one"
  exit 1
}
set cell [lindex $cells 0]
set block [get_name $cell]

# WRAPPER
# The timer links only a Verilog top, so the view is placed in a module with
# the same ports, which the constraints then find as the design's ports.
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus_bit] || [$port is_pwr_gnd]} {
    continue
  }
  set name [$port name]
  set direction [dict get {input input output output bidirect inout tristate output} \
    [get_property $port direction]]
  set range ""
  if {[$port is_bus]} {
    if {![regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> from to]} {
      puts "HANDOFF PROBLEM bus $name has no range"
      exit 1
    }
    set range " \[$from:$to\]"
  }
  lappend names $name
  lappend declarations "  $direction$range $name;"
  lappend connections ".$name\($name\)"
}
$ports finish

set file [open $wrapper w]
puts $file "module ${block}_wrapper ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  $block view ([join $connections {, }]);"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design ${block}_wrapper
puts "HANDOFF ports [llength [get_ports *]] in [llength $names] names"

# CONSTRAINTS
read_sdc $sdc
puts "HANDOFF clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
if {[llength [all_clocks]] == 0} {
  puts "HANDOFF PROBLEM no clock in $sdc"
}

# A full timing update, so that every constraint is applied.
report_checks -path_delay min_max -format end -group_path_count 3
check_setup -verbose
puts [format "HANDOFF slack setup %.1f hold %.1f" [worst_slack -max] [worst_slack -min]]
puts "HANDOFF DONE"
