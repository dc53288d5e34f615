source /opt/signoff/sdc.tcl

# clk_core at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# shift mode selects the scan input of every flop
set_case_analysis 1 [get_ports scan_en]
# shift mode forces clock gates on and resets inactive
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]
