# CORE CLOCK
set clock core_clk
set period 1066.7
create_clock -name $clock -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# MODE
# Functional mode keeps scan shift off and the clock gates' test pins low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ctr_part.sdc]
