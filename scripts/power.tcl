fconfigure stdout -buffering line

set platform $::env(PLATFORM_DIR)
set top $::env(TOP)
set corner $::env(CORNER)
set saifs $::env(SAIFS)
set outputs $::env(OUTPUTS)

proc stop {message} {
  puts "FAIL $message"
  exit 2
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

if {[llength $saifs] == 0 || [llength $saifs] != [llength $outputs]} {
  stop "[llength $saifs] SAIF files for [llength $outputs] outputs"
}
foreach name {NETLISTS SAIFS} {
  foreach file $::env($name) {
    if {![file exists $file]} {
      stop "missing $name file $file"
    }
  }
}

# LIBRARIES
# The memories have typical Liberty only, which stands in at every corner.
set libs $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    if {$found eq ""} {
      stop "no $group $vt $corner library in $libs"
    }
    read_liberty [lindex [lsort $found] 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_liberty $libs/$macro.lib
}

# NETLIST AND PARASITICS
# This script runs in sta, because OpenROAD's hierarchical link loses the
# partition's part of every net that crosses a partition boundary. The timer's
# own network keeps the hierarchy, so each partition's parasitics are read at
# its instance and join the top's at the partition pins.
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $top

# The kit's Liberty counts time in picoseconds. Pins on the clock ahead of the
# root gate take their activity from the clock, all others from the
# simulation. The test clock is left undefined, because the testbench may stop
# it.
create_clock -name core_clk -period [expr {$::env(PERIOD_NS) * 1000.0}] [get_ports clk]
set_propagated_clock [all_clocks]

# Each entry is a SPEF file, or an instance path and the SPEF of its level.
# The top's file must come first, because reading it replaces whatever the
# partitions' files have put on the nets that cross their boundary.
set spefs [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach entry $spefs {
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

# Every net with a load must have its parasitics in full once any are read.
# The extraction writes no net without a load (such as an unused CON of a full
# adder, or a spare cell's open output), so those drivers may have none. The
# spares' outputs are left out of the share of drivers without parasitics.
if {$spefs ne ""} {
  report_parasitic_annotation -report_unannotated > $::env(PARASITICS_REPORT)
  set parasitics [read_text $::env(PARASITICS_REPORT)]
  if {![regexp {Found (\d+) unannotated drivers} $parasitics -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $parasitics -> partial]} {
    stop "no parasitic annotation report"
  }
  set nets [llength [get_nets -hierarchical *]]
  set spare_drivers [regexp -all -line {^\s*(\S+/)?spare_\S+$} $parasitics]
  puts [format "parasitics missing on %d drivers of %d nets (%d of them spare cells' open outputs), partly missing on %d" \
    $missing $nets $spare_drivers $partial]
  if {$missing - $spare_drivers > 0.01 * $nets} {
    stop "parasitics missing on [expr {$missing - $spare_drivers}] drivers other than spares"
  }
  if {$partial > 0} {
    stop "parasitics missing on some loads of $partial drivers"
  }

  set section ""
  set loaded 0
  foreach line [split $parasitics "\n"] {
    if {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {[regexp {^Found \d+ unannotated} $line]} {
      set section missing
    } elseif {$section eq "missing" && [string trim $line] ne ""} {
      set name [string trim $line]
      set driver [get_pins -quiet $name]
      if {$driver ne ""} {
        set net [get_nets -of_objects $driver]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        stop "unannotated driver $name not found in the netlist"
      }
      # A pin left open in the netlist has the net NULL.
      if {$net ne "" && $net ne "NULL" && [llength [sta::net_load_pins $net]] > 0} {
        incr loaded
      }
    }
  }
  puts "parasitics missing on $loaded drivers with a load"
  if {$loaded > 0} {
    stop "parasitics missing on $loaded drivers with a load"
  }
}

# WINDOWS
# A SAIF file sets the activity of the pins it names and leaves all others as
# they were. Every window must name as many pins as the first, or a later
# window would keep activities of an earlier one.
set first_count 0
foreach saif $saifs output $outputs {
  sta::redirect_string_begin
  read_saif -scope $::env(SCOPE) $saif
  set message [sta::redirect_string_end]
  puts -nonewline $message
  if {![regexp {Annotated (\d+) pin activities} $message -> count]} {
    stop "no activities read from $saif"
  }
  if {$first_count == 0} {
    set first_count $count
  } elseif {$count != $first_count} {
    stop "$saif sets $count pin activities, the first window $first_count"
  }

  # Every pin of the netlist must take its activity from the simulation, or
  # the figures would rest on default activities.
  report_activity_annotation > $output.annotation
  set annotation [read_text $output.annotation]
  puts $annotation
  set annotated 0
  set unannotated -1
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source pins]} {
      if {$source eq "unannotated"} {
        set unannotated $pins
      } else {
        incr annotated $pins
      }
    }
  }
  if {$unannotated < 0} {
    stop "no activity annotation report for $saif"
  }
  set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  puts [format "activity annotated on %.2f%% of %d pins" $share [expr {$annotated + $unannotated}]]
  if {$share < $::env(ANNOTATED_MIN)} {
    stop [format "activity annotated on %.2f%% of pins in %s, below %s%%" $share $saif $::env(ANNOTATED_MIN)]
  }

  report_power -digits 6 > $output.report
  set report [read_text $output.report]
  puts $report
  set totals {}
  set leakages {}
  foreach line [split $report "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage sum]} {
      dict set totals $group $sum
      dict set leakages $group $leakage
    }
  }
  foreach group {Total Macro Pad} {
    if {![dict exists $totals $group]} {
      stop "no $group line in the power report for $saif"
    }
  }
  set cells [expr {[dict get $totals Total] - [dict get $totals Macro] - [dict get $totals Pad]}]
  set cell_leakage [expr {[dict get $leakages Total] - [dict get $leakages Macro] - [dict get $leakages Pad]}]

  # SPARES
  # The spare cells serve no function, so their share is given apart.
  set spares [get_cells -hierarchical -quiet spare_*]
  if {[llength $spares] == 0} {
    stop "no spare cells in the design"
  }
  report_power -instances $spares -digits 6 > $output.spares
  set spare_total 0.0
  set spare_leakage 0.0
  set rows 0
  foreach line [split [read_text $output.spares] "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage sum name]
        && [string is double -strict $sum] && [string is double -strict $leakage]} {
      set spare_total [expr {$spare_total + $sum}]
      set spare_leakage [expr {$spare_leakage + $leakage}]
      incr rows
    }
  }
  if {$rows != [llength $spares]} {
    stop "$rows rows in the spare cells' power report for [llength $spares] spare cells"
  }

  set file [open $output w]
  puts $file [format "standard_cell_w %.6e" $cells]
  puts $file [format "total_w %.6e" [dict get $totals Total]]
  puts $file [format "macro_w %.6e" [dict get $totals Macro]]
  puts $file [format "standard_cell_leakage_w %.6e" $cell_leakage]
  puts $file [format "macro_leakage_w %.6e" [dict get $leakages Macro]]
  puts $file [format "spare_w %.6e" $spare_total]
  puts $file [format "spare_leakage_w %.6e" $spare_leakage]
  puts $file [format "annotated_pct %.2f" $share]
  close $file
  puts [format "standard-cell power %.4f mW, macros %.4f mW, %s at %s" \
    [expr {$cells * 1e3}] [expr {[dict get $totals Macro] * 1e3}] [file tail $saif] $corner]
}
