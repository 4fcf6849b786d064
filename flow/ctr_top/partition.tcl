# PARTITION VIEWS

# The partition's final views replace its early abstract once they exist:
# a LEF, and a timing view for each corner.
proc partition_view {corner} {
  set tag [dict get {slow ss typical tt fast ff} $corner]
  set view build/ctr_part/views/ctr_part_$tag.lib
  if {[file exists $view]} {
    return $view
  }
  return [macro_view ctr_part lib]
}

# The partition's abstract obstructs each layer over its whole outline and
# 42 nm past its pin edge, pins included, so every wire into a pin shorts with
# it. The top reads a copy whose obstructions stop at the outline and, on the
# pin layer, at the inner edge of the pins, which stand on the east edge.
proc partition_lef {} {
  set view build/ctr_part/views/ctr_part.lef
  if {![file exists $view]} {
    set view [macro_view ctr_part lef]
  }
  set file [open $view]
  set lines [split [read $file] \n]
  close $file

  set width {}
  set pin_edge {}
  set pin {}
  set layer {}
  foreach line $lines {
    regexp {^\s*SIZE\s+(\S+)\s+BY} $line -> width
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*OBS} $line]} {
      set pin OBS
    }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$pin ni {VDD VSS OBS} && $layer eq "M4" && [regexp {^\s*RECT\s+(\S+)} $line -> left]} {
      if {$pin_edge eq "" || $left < $pin_edge} {
        set pin_edge $left
      }
    }
  }
  if {$width eq "" || $pin_edge eq "" || $width - $pin_edge > 0.2} {
    error "$view: no M4 pins on the east edge"
  }

  set copy build/ctr_top/ctr_part.lef
  set file [open $copy w]
  set inside 0
  foreach line $lines {
    if {[regexp {^\s*OBS} $line]} {
      set inside 1
    }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x1 y1 x2 y2]} {
      set limit [expr {$layer eq "M4" ? $pin_edge : $width}]
      set line "$head$x1 $y1 [expr {min($x2, $limit)}] $y2 ;"
    }
    puts $file $line
  }
  close $file
  return $copy
}

proc other_macros {} {
  global macros
  return [lsearch -all -inline -not -exact $macros ctr_part]
}

# STAGES
# As open_netlist, open_stage and open_corners, with the partition's views.

proc open_top_netlist {netlist sdc} {
  global design
  read_layouts [other_macros]
  read_lef [partition_lef]
  read_libraries [other_macros]
  read_liberty [partition_view slow]
  read_verilog $netlist
  link_design $design
  read_constraints $sdc
  read_rc
  bar_cells
  set_thread_count $::env(FLOW_THREADS)
}

proc open_top_stage {stage sdc} {
  global build_dir
  read_libraries [other_macros]
  read_liberty [partition_view slow]
  read_db $build_dir/$stage.odb
  read_constraints $sdc
  read_rc
  bar_cells
  set_thread_count $::env(FLOW_THREADS)
}

proc open_top_corners {stage sdc corners} {
  global build_dir
  read_corner_libraries [other_macros] $corners
  foreach corner $corners {
    read_liberty -corner $corner [partition_view $corner]
  }
  read_db $build_dir/$stage.odb
  read_constraints $sdc
  read_rc
  bar_cells
  set_thread_count $::env(FLOW_THREADS)
}

# INSERTION DELAY

# Least and greatest delay from the partition's clock pin to its registers, in
# ps, from the clock tree paths of its timing view at the given clock slew.
# The early abstract has no tree, so until the final views exist the figures
# come from the partition's clock stage log, whose last report counts.
proc partition_spread {corner {slew 0}} {
  set file [open [partition_view $corner]]
  set text [read $file]
  close $file
  set delays {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]*)"}]
    if {![regexp $pattern $text -> template values]} {
      continue
    }
    set values [split $values ,]
    set index {0}
    if {$template ne "scalar"} {
      set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]*)"}]
      if {![regexp $pattern $text -> index]} {
        error "no template $template in [partition_view $corner]"
      }
      set index [split $index ,]
    }
    lappend delays [interpolate $index $values $slew]
  }
  if {[llength $delays] == 2 && [tcl::mathfunc::max {*}$delays] > 0} {
    return $delays
  }

  set log build/ctr_part/clock.log
  if {![file exists $log]} {
    error "no insertion delay for the partition at $corner: no timing view with a tree and no $log"
  }
  set file [open $log]
  set text [read $file]
  close $file
  set start [string last "clock tree at $corner" $text]
  if {$start < 0 || ![regexp -line {^\s*([0-9.]+)\s+([0-9.]+) latency$} [string range $text $start end] -> low high]} {
    error "$log gives no clock latency at $corner"
  }
  return [list $low $high]
}

proc interpolate {index values at} {
  if {[llength $index] == 1 || $at <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set point 1} {$point < [llength $index]} {incr point} {
    set high [lindex $index $point]
    if {$at <= $high || $point == [llength $index] - 1} {
      set low [lindex $index [expr {$point - 1}]]
      set share [expr {($at - $low) / double($high - $low)}]
      set before [lindex $values [expr {$point - 1}]]
      return [expr {$before + $share * ([lindex $values $point] - $before)}]
    }
  }
}
