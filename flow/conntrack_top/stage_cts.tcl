# the library's timing repair is left out, since it did not finish its first pass on this tree
# in seven minutes; timing is repaired on the routed database
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/built.tcl
source flow/conntrack_top/regions.tcl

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

# slew repair and legal placement
repair_design
join_unit_regions
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing 4_cts
report_corners 4_cts
write_stage 4_cts
