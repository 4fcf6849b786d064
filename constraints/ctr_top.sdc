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

# TEST CLOCK
set tck_period 8000
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 28 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The linear macros have a typical view only, so their delays get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# PORT LOADS AND DRIVERS
set_load 5.0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival $clock]
set test [at_mean_arrival tck]

# INGRESS
set ingress [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -max 420 $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max 420 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# EGRESS
set egress [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -max 375 $egress
set_output_delay {*}$core -min 0 $egress
set_input_delay {*}$core -max 375 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# TEST ACCESS PORT
set tap_budget [expr {0.25 * $tck_period}]
set_input_delay {*}$test -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test -max $tap_budget [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]

# SCAN
set scan_budget [expr {0.25 * $period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# ASYNCHRONOUS INPUTS
# The core reset only reaches the reset synchronizer on the free-running clock,
# so it is bounded to one core period instead of being timed against a clock.
# A zero input delay gives the bound a start point.
set bound $core_period
set_input_delay -clock $clock 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The TAP reset clears the TAP flops without tck and is released through two
# tck flops, so it gets the same quarter period as the other TAP inputs.
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay -ignore_clock_latency $tap_budget -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# CLOCK CROSSINGS
# The TAP and the core exchange only synchronized levels and words held static
# around them, so these paths are bounded to one core period without hold.
set_max_delay -ignore_clock_latency $bound -from [get_clocks tck] -to [get_clocks $clock]
set_false_path -hold -from [get_clocks tck] -to [get_clocks $clock]
set_max_delay -ignore_clock_latency $bound -from [get_clocks $clock] -to [get_clocks tck]
set_false_path -hold -from [get_clocks $clock] -to [get_clocks tck]
