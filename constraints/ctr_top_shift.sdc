# SCAN CLOCK
set clock scan_clk
set period 8000
create_clock -name $clock -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# MODE
# Shift mode selects the scan path of every flop and holds the clock gates open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ctr_top.sdc]
