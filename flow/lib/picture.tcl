source flow/$::env(LEVEL)/setup.tcl
read_layouts $macros
read_def $::env(DEF)

# Cells and macros over the outline, without the power grid and wires.
set hidden {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend hidden -display_option [list $control false]
}
save_image -width 2000 {*}$hidden $::env(IMAGE)
