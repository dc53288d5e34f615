source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# hclk, asynchronous to clk_core
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan controls inactive
set_case_analysis 0 [get_ports scan_en]
# clamps, gates and resets from logic
set_case_analysis 0 [get_ports test_mode]
# the domain is off: every clamp holds its partition output low, so nothing
# that the unpowered partitions drive is timed
set_case_analysis 0 [get_pins u_return_slice_*.u_clamp_*/B]

source [file join [file dirname [info script]] interfaces.sdc]

# the scan ports carry shift data only: the tester holds the inputs low and
# ignores the outputs in functional modes
set_case_analysis 0 [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
