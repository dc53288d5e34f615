# a clock without any port delay leaves the partition's outputs untimed
create_clock -name clk_core -period 1176 [get_ports clk_core]
