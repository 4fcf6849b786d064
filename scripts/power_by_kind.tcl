# POWER BY KIND
# Standard-cell power of the top's own cells, one row a cell, in one window
# of the gate-level run, for scripts/power_by_kind.py to sum by the kinds of
# make cell-counts. The netlists, parasitics and activity are those of the
# power targets (scripts/power.tcl), read the same way.
fconfigure stdout -buffering line

proc stop {message} {
  puts "FAIL $message"
  exit 2
}

set libs $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $libs/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {$found eq ""} {
      stop "no $group $vt TT library in $libs"
    }
    read_liberty [lindex [lsort $found] 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_liberty $libs/$macro.lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design ctr_top
create_clock -name core_clk -period [expr {$::env(PERIOD_NS) * 1000.0}] [get_ports clk]
set_propagated_clock [all_clocks]
foreach entry $::env(SPEF) {
  if {[string match "*=*" $entry]} {
    lassign [split $entry =] path spef
    read_spef -path $path $spef
  } else {
    read_spef $entry
  }
}
read_saif -scope $::env(SCOPE) $::env(SAIF)

# The memories' power is the macros' share of the power targets, so they are
# left out here.
set cells {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical] && ![string match fakeram* [get_property $cell ref_name]]} {
    lappend cells $cell
  }
}
if {[llength $cells] == 0} {
  stop "no cells of the top's own"
}
report_power -instances $cells -digits 6 > $::env(OUTPUT)
puts "power by kind: [llength $cells] cells of the top's own, memories left out, in $::env(OUTPUT)"
