# ROUTER SETTINGS
# The file defines crosstalk_timing and plain_timing with the router's own
# commands. Scripts that time nothing run without it.
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}

# KIT

proc read_layouts {macros} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef [macro_view $macro lef]
  }
}

# Slow corner only: placement is judged on setup, and hold comes with the clock tree.
proc read_libraries {macros} {
  set libs $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }

  # The constraints drive the ports from an RVT buffer, which is never placed.
  read_liberty [lindex [glob $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*] 0]
  foreach macro $macros {
    read_liberty [macro_view $macro lib]
  }
}

# A hardened partition comes from its own build folder, a memory from the kit.
proc macro_view {macro kind} {
  set abstract build/$macro/abstract/$macro.$kind
  if {[file exists $abstract]} {
    return $abstract
  }
  set folder [expr {$kind eq "lef" ? "lef" : "lib/NLDM"}]
  return $::env(PLATFORM_DIR)/$folder/$macro.$kind
}

proc read_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc bar_cells {} {
  # Weak and odd-drive cells congest the pins, and DFFHQx4 has no scan twin.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* ICG* SDF*}
}

# Hold repair may use the kit's delay cells, which give two to three buffers'
# delay in one cell. They stay barred for every other repair, which would take
# them as small buffers.
proc repair_hold {margin args} {
  set cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $cells
}

# Hold is repaired on the tables alone. With the router's coupling, every
# early edge on a long net is hastened, and closing hold with it took more
# hold cells than the block's budget.
proc repair_table_hold {hold_margin} {
  plain_timing
  repair_hold $hold_margin
  crosstalk_timing
}

proc table_hold_misses {} {
  plain_timing
  set misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000]]
  crosstalk_timing
  return $misses
}

# STAGES

proc open_netlist {netlist sdc} {
  global design macros
  read_layouts $macros
  read_libraries $macros
  read_verilog $netlist
  link_design $design
  read_constraints $sdc
  read_rc
  bar_cells
  set_thread_count $::env(FLOW_THREADS)
}

proc open_stage {stage sdc} {
  global macros build_dir
  read_libraries $macros
  read_db $build_dir/$stage.odb
  read_constraints $sdc
  read_rc
  bar_cells
  set_thread_count $::env(FLOW_THREADS)
}

proc save_stage {stage} {
  global build_dir
  file mkdir $build_dir/reports
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  tee -file $build_dir/reports/$stage.txt -quiet { report_stage }
  puts "STAGE $stage saved"
  if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq $stage} {
    exit 0
  }
}

# REPORTS

proc report_stage {} {
  set block [ord::get_db_block]
  set cells 0
  set flops 0
  set scan_flops 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
    if {[regexp {^(DFF|SDF)} $master]} {
      incr flops
    }
    if {[string match SDFH* $master]} {
      incr scan_flops
    }
  }
  puts "cells $cells"
  puts "flops $flops"
  puts "scan_flops $scan_flops"
  puts [format "slvt_pct %.1f" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  report_design_area
  if {[placed_share] > 0.5} {
    estimate_parasitics -placement
  }
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -group_path_count 5 -format end -digits 1
  report_checks -path_delay max -digits 1 -fields {fanout} -no_line_splits
  report_late_paths 40
}

# One line for each failing endpoint, worst first: slack, cells on the path,
# cells that are not buffers or inverters, start and end.
proc report_late_paths {count} {
  set ends [find_timing_paths -path_delay max -group_path_count $count \
              -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  puts "late paths: [llength $ends] shown, at most $count"
  foreach end $ends {
    set cells {}
    set logic 0
    foreach pin [[$end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] == 0 || [get_full_name $cell] in $cells} {
        continue
      }
      lappend cells [get_full_name $cell]
      if {![regexp {^(BUF|INV|HB|CKINV)} [get_property $cell ref_name]]} {
        incr logic
      }
    }
    puts [format "%8.1f ps %3d cells %3d logic  %s -> %s" [expr {[$end slack] * 1e12}] \
            [llength $cells] $logic [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
  }
}

proc placed_share {} {
  set placed 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr total
    if {[$inst isPlaced]} {
      incr placed
    }
  }
  return [expr {$total ? double($placed) / $total : 0}]
}

# Setup repair can leave a buffer or an inverter whose output drives nothing.
# These are removed with their output nets, until none is left. Spares keep
# their open outputs.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set found {}
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [is_spare $inst]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || $output eq ""} {
        continue
      }
      set net [$output getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        lappend found $inst
      }
    }
    if {[llength $found] == 0} {
      break
    }
    foreach inst $found {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  puts "unloaded buffers removed: $removed"
}

