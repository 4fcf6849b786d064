set platform $::env(PLATFORM_DIR)
set top $::env(TOP)
set output $::env(OUTPUT)

proc stop {message} {
  puts "FAIL $message"
  exit 2
}

foreach name {NETLISTS SAIF} {
  foreach file $::env($name) {
    if {![file exists $file]} {
      stop "missing $name file $file"
    }
  }
}

# LIBRARIES
# Power is taken at the typical corner. The memories have typical Liberty only.
set libs $platform/lib/NLDM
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

# The database needs the technology and cell views to link.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}

# NETLIST AND PARASITICS
# The hierarchy is kept, so that each partition's parasitics are read at its
# own instance.
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier $top

# The kit's Liberty counts time in picoseconds. Pins on the clock ahead of the
# root gate take their activity from the clock, all others from the
# simulation. The test clock is left undefined, because the testbench may stop
# it.
create_clock -name core_clk -period [expr {$::env(PERIOD_NS) * 1000.0}] [get_ports clk]
set_propagated_clock [all_clocks]

# Each entry is a SPEF file, or an instance path and the SPEF of its level.
if {[info exists ::env(SPEF)]} {
  foreach entry $::env(SPEF) {
    if {[string match "*=*" $entry]} {
      lassign [split $entry =] path spef
      if {![file exists $spef]} {
        stop "missing SPEF $spef"
      }
      read_spef -path $path $spef
    } else {
      if {![file exists $entry]} {
        stop "missing SPEF $entry"
      }
      read_spef $entry
    }
  }
}

# Nearly every net must have its parasitics once any are read. Tie and
# unconnected nets may have none.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  report_parasitic_annotation > $output.parasitics
  set file [open $output.parasitics]
  set parasitics [read $file]
  close $file
  if {![regexp {Found (\d+) unannotated drivers} $parasitics -> missing]} {
    stop "no parasitic annotation report"
  }
  set nets [llength [get_nets -hierarchical *]]
  puts [format "parasitics missing on %d drivers of %d nets" $missing $nets]
  if {$missing > 0.01 * $nets} {
    stop "parasitics missing on $missing drivers"
  }
}

# ACTIVITY
read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation > $output.annotation
set file [open $output.annotation]
set annotation [read $file]
close $file
puts $annotation

# Every pin of the netlist must take its activity from the simulation, or the
# figures would rest on default activities.
set annotated 0
set unannotated -1
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
    if {$source eq "unannotated"} {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
}
if {$unannotated < 0} {
  stop "no activity annotation report"
}
set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "activity annotated on %.2f%% of %d pins" $share [expr {$annotated + $unannotated}]]
if {$share < $::env(ANNOTATED_MIN)} {
  stop [format "activity annotated on %.2f%% of pins, below %s%%" $share $::env(ANNOTATED_MIN)]
}

# POWER
report_power -digits 6 > $output.report
set file [open $output.report]
set report [read $file]
close $file
puts $report
set groups {}
foreach line [split $report "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage sum]} {
    dict set groups $group $sum
  }
}
foreach group {Total Macro Pad} {
  if {![dict exists $groups $group]} {
    stop "no $group line in the power report"
  }
}
set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
set file [open $output w]
puts $file [format "standard_cell_w %.6e" $cells]
puts $file [format "total_w %.6e" [dict get $groups Total]]
puts $file [format "macro_w %.6e" [dict get $groups Macro]]
puts $file [format "annotated_pct %.2f" $share]
close $file
puts [format "standard-cell power %.4f mW, macros %.4f mW" [expr {$cells * 1e3}] [expr {[dict get $groups Macro] * 1e3}]]
