# CORE CLOCK
# The grade's mode file sets core_period and mode. Shift mode runs the core's
# clock port at the scan clock's period.
if {$mode eq "func"} {
  set clock core_clk
  set period $core_period
} else {
  set clock scan_clk
  set period 8000
}
create_clock -name $clock -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# MODE
# Functional mode keeps scan shift off and the clock gates' test pins low.
# Shift mode selects the scan path of every flop and holds the clock gates open.
set test_value [expr {$mode eq "shift"}]
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so their delays get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# PORT LOADS AND DRIVERS
set_load 5.0 [all_outputs]

# A timing view of the partition is written with timing_view set, because the
# clock port's driver would otherwise be counted into every arc of the view.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
# Every pin is registered on both sides of the edge, and the outside gets 60%
# of the period for inputs and outputs alike.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]
set budget [expr {0.6 * $period}]

set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
