# INTEGRATION CONSTRAINTS

# Mean early and late arrival of the clock at its rising-edge registers, in
# ps, memories and partitions left out.
proc register_arrivals {clock} {
  set early 0.0
  set late 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "no register on $clock"
  }
  return [list [expr {$early / $count}] [expr {$late / $count}]]
}

proc sdc_number {value} {
  set text [format %.3f $value]
  set text [string trimright [string trimright $text 0] .]
  return [expr {$text eq "-0" ? "0" : $text}]
}

# Objects come back from the written constraints as {kind name} pairs.
proc sdc_objects {words} {
  set objects {}
  foreach word $words {
    if {[llength $word] == 2 && [lindex $word 0] in {port clock pin cell net lib_cell}} {
      lappend objects $word
    } elseif {[llength $word] > 1 || [llength [lindex $word 0]] > 1} {
      lappend objects {*}[sdc_objects $word]
    } else {
      error "integration constraints: no object in '$word'"
    }
  }
  return $objects
}

proc sdc_names {objects kind} {
  return [lmap object $objects {
    if {[lindex $object 0] ne $kind} {
      error "integration constraints: a $kind was expected, not '$object'"
    }
    lindex $object 1
  }]
}

# Port names, a whole bus as one pattern where that pattern matches the bus
# alone.
proc sdc_ports {names} {
  set all [lmap port [get_ports *] {get_full_name $port}]
  set wanted {}
  foreach port $names {
    dict set wanted $port 1
  }
  set words {}
  foreach port [lsort -dictionary [dict keys $wanted]] {
    if {![dict exists $wanted $port]} {
      continue
    }
    if {[regexp {^(.+)\[\d+\]$} $port -> bus]} {
      set bits [lmap other $all {
        expr {[regexp {^(.+)\[\d+\]$} $other -> base] && $base eq $bus ? $other : [continue]}
      }]
      set matched [lsearch -all -inline -glob $all "$bus*"]
      set whole [expr {[lsort $matched] eq [lsort $bits]}]
      foreach bit $bits {
        if {![dict exists $wanted $bit]} {
          set whole 0
        }
      }
      if {$whole} {
        lappend words "$bus*"
        foreach bit $bits {
          dict unset wanted $bit
        }
        continue
      }
    }
    lappend words $port
    dict unset wanted $port
  }
  return "\[get_ports {[join $words]}\]"
}

proc sdc_clocks {names} {
  return "\[get_clocks {[join [lsort -unique $names]]}\]"
}

# Reads the constraints that write_sdc gave back. Each command is recorded
# with its objects as {kind name} pairs; a command that has no rule here
# stops the writer, so that a new kind of constraint is looked at first.
proc read_written_sdc {file} {
  set reader [interp create]
  foreach {getter kind} {get_ports port get_clocks clock get_pins pin get_cells cell get_nets net get_lib_cells lib_cell} {
    $reader alias $getter sdc_getter $kind
  }
  foreach command {current_design create_clock set_clock_uncertainty set_propagated_clock
                   set_input_delay set_output_delay set_load set_case_analysis set_timing_derate
                   set_driving_cell set_max_delay set_min_delay set_false_path set_multicycle_path} {
    $reader alias $command sdc_record $command
  }
  set ::sdc_commands {}
  set channel [open $file]
  set text [read $channel]
  close $channel
  $reader eval $text
  interp delete $reader
  return $::sdc_commands
}

proc sdc_getter {kind args} {
  set names [lindex [lsearch -all -inline -not -glob $args -*] end]
  return [lmap name $names {list $kind $name}]
}

proc sdc_record {command args} {
  lappend ::sdc_commands [list $command $args]
  return ""
}

# A recorded command as text again, for the log.
proc sdc_text {command words} {
  set text $command
  foreach word $words {
    if {[catch {sdc_objects [list $word]} objects]} {
      append text " $word"
    } else {
      set kind [lindex $objects 0 0]
      append text " \[get_${kind}s {[join [lmap object $objects {lindex $object 1}]]}\]"
    }
  }
  return $text
}

# Splits a command's words into flags, options with a value and the rest.
proc sdc_words {words valued} {
  set options {}
  set rest {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[string match -* $word] && ![string is double -strict $word]} {
      if {$word in $valued} {
        incr index
        dict set options $word [lindex $words $index]
      } else {
        dict set options $word {}
      }
    } else {
      lappend rest $word
    }
  }
  return [list $options $rest]
}

# Writes the session's constraints, as the timer holds them, so that they
# read with the block's timing view alone. A port delay against a register's
# clock pin is moved to the clock edge at the port by the mean clock arrival
# at the registers, the late one for -max and the early one for -min, as the
# timer takes a reference pin's arrival.
proc write_integration_sdc {file header} {
  set written $file.written
  write_sdc -no_timestamp $written
  set commands [read_written_sdc $written]
  file delete $written

  set arrivals {}
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    dict set arrivals $clock [register_arrivals $clock]
  }

  set clocks {}
  set modes {}
  set loads {}
  set delays {}
  set exceptions {}
  set bounds {}
  set derates {}
  set uncertainties {}
  set left_out {}
  foreach record $commands {
    lassign $record command words
    switch $command {
      current_design {}
      create_clock {
        lassign [sdc_words $words {-name -period -waveform}] options rest
        set line "create_clock -name [dict get $options -name] -period [sdc_number [dict get $options -period]]"
        if {[dict exists $options -waveform]} {
          append line " -waveform {[lmap edge [dict get $options -waveform] {sdc_number $edge}]}"
        }
        lappend clocks "$line [sdc_ports [sdc_names [sdc_objects $rest] port]]"
      }
      set_clock_uncertainty {
        lassign [sdc_words $words {}] options rest
        set value [lindex $rest 0]
        set names [lmap word [lrange $rest 1 end] {expr {[llength $word] == 1 ? $word : [lindex [sdc_objects [list $word]] 0 1]}}]
        if {[dict exists $options -setup]} {
          foreach name $names {
            dict set uncertainties $name $value
          }
        }
        lappend clocks "set_clock_uncertainty [dict keys $options] [sdc_number $value] [sdc_clocks $names]"
      }
      set_propagated_clock {
        lappend clocks "set_propagated_clock [sdc_clocks [sdc_names [sdc_objects $words] clock]]"
      }
      set_case_analysis {
        lassign $words value objects
        lappend modes "set_case_analysis $value [sdc_ports [sdc_names [sdc_objects [list $objects]] port]]"
      }
      set_load {
        lassign [sdc_words $words {}] options rest
        dict lappend loads [list [dict keys $options] [sdc_number [lindex $rest 0]]] \
          {*}[sdc_names [sdc_objects [lrange $rest 1 end]] port]
      }
      set_input_delay -
      set_output_delay {
        lassign [sdc_words $words {-clock -reference_pin}] options rest
        set value [lindex $rest 0]
        set ports [sdc_names [sdc_objects [lrange $rest 1 end]] port]
        set clock [lindex [sdc_names [sdc_objects [list [dict get $options -clock]]] clock] 0]
        set referenced [dict exists $options -reference_pin]
        set sides [lsearch -all -inline -regexp [dict keys $options] {^-m(in|ax)$}]
        if {$sides eq ""} {
          set sides {-min -max}
        }
        set flags [lsearch -all -inline -not -regexp [dict keys $options] {^-(clock|reference_pin|min|max|add_delay)$}]
        foreach side $sides {
          set shift 0.0
          if {$referenced} {
            lassign [dict get $arrivals $clock] early late
            set shift [expr {$side eq "-max" ? $late : $early}]
            if {$command eq "set_output_delay"} {
              set shift [expr {-$shift}]
            }
          }
          set key [list $referenced $command $clock $flags $side [sdc_number [expr {$value + $shift}]]]
          dict lappend delays $key {*}$ports
        }
      }
      set_max_delay -
      set_min_delay -
      set_false_path -
      set_multicycle_path {
        lassign [sdc_words $words {-from}] options rest
        if {$command eq "set_max_delay" && [lsort [dict keys $options]] eq {-from -ignore_clock_latency}} {
          set objects [sdc_objects [list [dict get $options -from]]]
          if {[lsort -unique [lmap object $objects {lindex $object 0}]] eq "port"} {
            lappend bounds [list [sdc_names $objects port] [lindex $rest 0]]
            continue
          }
        }
        lassign [sdc_words $words {-from -to -through -rise_from -fall_from -rise_to -fall_to}] options rest
        set line $command
        set inside 0
        dict for {option value} $options {
          if {$option ni {-from -to -through -rise_from -fall_from -rise_to -fall_to}} {
            append line " $option"
            continue
          }
          set objects [sdc_objects [list $value]]
          set kinds [lsort -unique [lmap object $objects {lindex $object 0}]]
          if {[llength $kinds] != 1 || $kinds ni {port clock}} {
            set inside 1
            break
          }
          set names [sdc_names $objects $kinds]
          append line " $option [expr {$kinds eq "port" ? [sdc_ports $names] : [sdc_clocks $names]}]"
        }
        if {$inside} {
          lappend left_out [sdc_text $command $words]
        } else {
          lappend exceptions [string trim "$line [lmap value $rest {sdc_number $value}]"]
        }
      }
      set_timing_derate {
        lassign [sdc_words $words {}] options rest
        if {[llength $rest] == 1} {
          lappend derates "$command [dict keys $options] [sdc_number [lindex $rest 0]]"
        } else {
          lappend left_out [sdc_text $command $words]
        }
      }
      set_driving_cell {
        lappend left_out [sdc_text $command $words]
      }
      default {
        error "integration constraints: no rule for $command"
      }
    }
  }

  # A bound from an asynchronous input that ignores the clock latency can't
  # be timed on the view, whose checks count from its clock pin. It is moved
  # there by the early clock arrival at the capturing register, and the
  # setup uncertainty that the timer takes off a bound with latency is given
  # back. Several registers take the tightest.
  set port_bounds {}
  foreach bound $bounds {
    lassign $bound ports value
    foreach port $ports {
      set tightest {}
      foreach end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        if {![$end is_path_delay]} {
          continue
        }
        set clock [get_name [$end target_clk]]
        set latency [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e12}]
        set uncertainty [expr {[dict exists $uncertainties $clock] ? [dict get $uncertainties $clock] : 0.0}]
        set moved [expr {$value - $latency + $uncertainty}]
        if {$tightest eq "" || $moved < $tightest} {
          set tightest $moved
        }
      }
      if {$tightest eq ""} {
        error "integration constraints: the bound from $port reaches no register"
      }
      lappend port_bounds "set_max_delay -from [sdc_ports [list $port]] [sdc_number $tightest]"
    }
  }

  # A port with delays against more than one clock keeps every one of them.
  set clocks_of {}
  dict for {key ports} $delays {
    foreach port $ports {
      dict set clocks_of [lindex $key 1] $port [lindex $key 2] 1
    }
  }

  set channel [open $file w]
  puts $channel "# $header"
  puts $channel "set_units -time ps -capacitance fF"
  puts $channel ""
  puts $channel "# CLOCKS"
  set seen {}
  foreach line $clocks {
    if {![dict exists $seen $line]} {
      puts $channel $line
      dict set seen $line 1
    }
  }
  if {[llength $modes] > 0} {
    puts $channel ""
    puts $channel "# MODE"
    puts $channel [join [lsort -unique $modes] \n]
  }
  if {[llength $derates] > 0} {
    puts $channel ""
    puts $channel "# DERATES"
    puts $channel "# The view's checks hold them already, and its clock-to-output arcs take them here."
    puts $channel [join $derates \n]
  }
  if {[dict size $loads] > 0} {
    puts $channel ""
    puts $channel "# PORT LOADS"
  }
  dict for {key ports} $loads {
    lassign $key flags value
    puts $channel [join [list set_load {*}$flags $value [sdc_ports [lsort -unique $ports]]]]
  }
  dict for {clock times} $arrivals {
    lassign $times early late
    puts $channel ""
    puts $channel "# PORT DELAYS ON [string toupper $clock]"
    foreach referenced {1 0} {
      set keys [lsort [lmap key [dict keys $delays] {
        expr {[lindex $key 0] == $referenced && [lindex $key 2] eq $clock ? $key : [continue]}
      }]]
      if {[llength $keys] == 0} {
        continue
      }
      if {$referenced} {
        puts $channel [format "# Budgets count from the mean clock arrival at the registers, %s ps early and %s ps" \
                         [sdc_number $early] [sdc_number $late]]
        puts $channel "# late, which the delays include: the late one for -max and the early one for -min."
      } else {
        puts $channel "# From the clock edge at the port"
      }
      foreach key $keys {
        lassign $key referenced command delay_clock flags side value
        set ports [lsort -unique [dict get $delays $key]]
        set add {}
        if {[llength [dict keys [dict get $clocks_of $command [lindex $ports 0]]]] > 1} {
          set add -add_delay
        }
        puts $channel [join [list $command -clock $clock {*}$flags $side {*}$add $value [sdc_ports $ports]]]
      }
    }
  }
  if {[llength $exceptions] + [llength $port_bounds] > 0} {
    puts $channel ""
    puts $channel "# EXCEPTIONS"
  }
  foreach line $exceptions {
    puts $channel $line
  }
  if {[llength $port_bounds] > 0} {
    puts $channel "# Bounds that ignore the clock latency in the block, less the capturing register's"
    puts $channel "# early clock arrival and plus the setup uncertainty, so that they count from the"
    puts $channel "# clock edge at the port."
    puts $channel [join $port_bounds \n]
  }
  close $channel

  foreach command $left_out {
    puts "integration constraints leave out: $command"
  }
}
