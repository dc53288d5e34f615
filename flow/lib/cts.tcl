source flow/lib/common.tcl
source flow/lib/scan.tcl

load_stage $out_dir/3_dplace.odb {slow fast}
read_flow_constraints
set_kit_rc
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

source flow/$block_dir/clock.tcl
global_connect

# port budgets follow the tree: the constraints are read again once it is built
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing 4_cts
write_stage 4_cts
