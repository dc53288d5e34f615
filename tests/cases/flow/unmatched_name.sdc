source constraints/conntrack_partition/func.sdc

# a port the partition does not have
set_input_delay -clock clk_core 100 [get_ports req2_valid]
