lassign $argv folder output
set suffixes [lrange $argv 2 end]

# The kit models only the RVT cells, and each of its files repeats the same
# primitives. The LVT and SLVT cells share the RVT functions, so every module
# is written once for each threshold voltage and every primitive once.
set primitives [dict create]
set modules {}
foreach file [lsort [glob $folder/asap7sc7p5t_*_RVT_*.v $folder/empty.v]] {
  set channel [open $file]
  set text [read $channel]
  close $channel

  foreach line [split $text \n] {
    if {[regexp {^(primitive|module)\s+(\w+)} $line -> kind name]} {
      set block {}
    }
    if {[info exists kind]} {
      append block $line \n
    }
    if {[regexp {^end(primitive|module)} $line]} {
      if {$kind eq "primitive" && ![dict exists $primitives $name]} {
        dict set primitives $name $block
      } elseif {$kind eq "module" && [string match *_ASAP7_75t_R $name]} {
        lappend modules $block
      }
      unset kind
    }
  }
}
if {[dict size $primitives] == 0 || [llength $modules] == 0} {
  error "no cell models under $folder"
}

file mkdir [file dirname $output]
set channel [open $output.new w]
puts $channel "`timescale 1ns/1ps"
dict for {name block} $primitives {
  puts $channel "\n$block"
}
puts $channel "\n`celldefine"
foreach suffix $suffixes {
  foreach block $modules {
    puts $channel "\n[string map [list _ASAP7_75t_R _ASAP7_75t_$suffix] $block]"
  }
}
puts $channel "\n`endcelldefine"
close $channel
file rename -force $output.new $output
puts "cell models: [llength $modules] cells for $suffixes, [dict size $primitives] primitives"
