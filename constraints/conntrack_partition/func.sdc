source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# scan controls inactive
set_case_analysis 0 [get_ports scan_en]
# gates and resets from logic
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]
