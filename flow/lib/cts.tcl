source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/built.tcl

load_stage $out_dir/3_dplace.odb {slow fast}
read_flow_constraints
set_kit_rc
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# clock tree
source flow/$block_dir/clock.tcl
global_connect

# port budgets against the tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_corners 4_cts_tree

# repairs on the tree
repair_design
repair_timing -setup

# hold is repaired with 15 ps to spare, since it reads 4 to 6 ps worse in flat timing at the top
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
apply_dont_use
detailed_placement
check_placement -verbose
global_connect

# stage reports
estimate_parasitics -placement
report_stage_timing 4_cts
report_corners 4_cts
write_stage 4_cts
