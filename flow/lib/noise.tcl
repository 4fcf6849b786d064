# QUIET NETS
# Nets that must not glitch are routed at twice the spacing, since no analysis
# here sees a glitch on a net without a timing window. The top's clock trunk
# and its branches to the partitions' clock pins also get twice the width.

proc routing_rule {name width spacing} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule $name]
  if {$rule eq "NULL"} {
    create_ndr -name $name -width $width -spacing $spacing
    set rule [$block findNonDefaultRule $name]
  }
  return $rule
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# A net and every net behind the buffers, inverters and delay cells that it
# feeds.
proc buffer_tree {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || $net in $nets} {
      continue
    }
    lappend nets $net
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc register_output_nets {pattern} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend nets [$term getNet]
      }
    }
  }
  if {[llength $nets] == 0} {
    error "quiet nets: no register matches $pattern"
  }
  return $nets
}

# Nets of the level that must not glitch, by kind: resets, test controls,
# clock gate enables, memory controls and addresses, clocks and clock domain
# crossings.
proc quiet_nets {reset_registers crossing_nets} {
  set block [ord::get_db_block]
  set kinds [dict create reset {} test {} enable {} memory {} clock {} crossing {}]

  foreach name {rst_n trst_n} {
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
      dict lappend kinds reset {*}[buffer_tree [$port getNet]]
    }
  }
  foreach pattern $reset_registers {
    foreach net [register_output_nets $pattern] {
      dict lappend kinds reset {*}[buffer_tree $net]
    }
  }
  foreach name {scan_en test_mode} {
    dict lappend kinds test {*}[buffer_tree [[$block findBTerm $name] getNet]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [$master getName]
    if {[is_spare $inst]} {
      continue
    }
    if {[string match ICG* $kind]} {
      foreach pin {ENA SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [driver_of $net] ne ""} {
          dict lappend kinds enable $net
        }
      }
    } elseif {[string match fakeram* $kind]} {
      foreach term [$inst getITerms] {
        if {[regexp {^(ce_in|we_in|addr_in)} [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
          dict lappend kinds memory [$term getNet]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict lappend kinds clock $net
    }
  }
  dict set kinds crossing $crossing_nets
  return $kinds
}

# Gives every quiet net the doubled spacing, and prints the count by kind.
# Nets that already carry a wider rule keep it.
proc protect_quiet_nets {reset_registers crossing_nets} {
  set rule [routing_rule quiet_spacing *1 *2]
  set done {}
  set counts {}
  dict for {kind nets} [quiet_nets $reset_registers $crossing_nets] {
    set count 0
    foreach net [lsort -unique $nets] {
      if {$net in $done || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      lappend done $net
      incr count
      if {[$net getNonDefaultRule] eq "NULL"} {
        $net setNonDefaultRule $rule
      }
    }
    lappend counts "$count $kind"
  }
  puts "quiet nets: [llength $done] ([join $counts {, }])"
}

# The nets from the clock port to the partitions' clock pins.
proc clock_trunk_nets {partition} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    set net [[$inst findITerm clk] getNet]
    while {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set cell [$driver getInst]
      set input [$cell findITerm A]
      if {$input eq "NULL"} {
        set input [$cell findITerm CLK]
      }
      set net [$input getNet]
    }
  }
  return $nets
}

proc protect_clock_trunk {partition} {
  set rule [routing_rule clock_trunk *2 *2]
  set nets [clock_trunk_nets $partition]
  foreach net $nets {
    $net setNonDefaultRule $rule
  }
  puts "clock trunk: [llength $nets] nets at double width and spacing"
}
