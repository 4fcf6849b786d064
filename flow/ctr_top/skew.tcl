# CLOCK GROUPS

# Register clock pins by the root that clocks them: the partitions' clock pins
# behind the H-tree (clk_htree), the registers behind the free-running branch
# (clk_free) and all others, memories included (clk_spine).
proc clock_groups {} {
  set block [ord::get_db_block]
  set free [dict create]
  set nets [list [$block findNet clk_free]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        dict set free [$inst getName] 1
      }
    }
  }

  set groups [dict create clk_htree {} clk_spine {} clk_free {}]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] getName] eq "ctr_part"} {
      dict lappend groups clk_htree $pin
    } elseif {[dict exists $free [$inst getName]]} {
      dict lappend groups clk_free $pin
    } else {
      dict lappend groups clk_spine $pin
    }
  }
  return $groups
}

# ARRIVALS
# At the slow corner by the late derate, and at the fast one by the early
# derate. A partition's registers add its own insertion delay to its pin's.

proc arrivals {pins corner} {
  set property [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
  return [lmap pin $pins {get_property $pin $property}]
}

proc slews {pins corner} {
  set property [dict get {slow slew_max_rise fast slew_min_rise} $corner]
  return [lmap pin $pins {get_property $pin $property}]
}

# The partition's own insertion delay at the mean slew on its clock pins.
proc partition_delays {pins corner} {
  return [partition_spread $corner [mean [slews $pins $corner]]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc group_means {groups corner} {
  set means {}
  dict for {root pins} $groups {
    set value [mean [arrivals $pins $corner]]
    if {$root eq "clk_htree"} {
      set value [expr {$value + [mean [partition_delays $pins $corner]]}]
    }
    dict set means $root $value
  }
  return $means
}

proc report_global_skew {groups corners} {
  set worst 0
  foreach corner $corners {
    set lows {}
    set highs {}
    dict for {root pins} $groups {
      set times [arrivals $pins $corner]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set average [mean $times]
      if {$root eq "clk_htree"} {
        lassign [partition_delays $pins $corner] least most
        set low [expr {$low + $least}]
        set high [expr {$high + $most}]
        set average [expr {$average + ($least + $most) / 2}]
      }
      puts [format "clock arrivals %s %s: %d pins, %.1f to %.1f ps, mean %.1f" \
              $corner $root [llength $pins] $low $high $average]
      lappend lows $low
      lappend highs $high
    }
    set skew [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
    puts [format "global skew %s %.1f ps" $corner $skew]
    set worst [expr {max($worst, $skew)}]
  }
  return $worst
}

# Stops the flow where the registers of both levels spread by more than the
# limit at any corner.
proc check_global_skew {groups corners limit} {
  set skew [report_global_skew $groups $corners]
  if {$skew > $limit} {
    error [format "global skew %.1f ps, over %.0f" $skew $limit]
  }
}
