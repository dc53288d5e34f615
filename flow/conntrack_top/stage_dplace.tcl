source flow/lib/common.tcl
source flow/conntrack_top/regions.tcl

load_stage $out_dir/3_place.odb slow
read_flow_constraints
set_kit_rc
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# tie cells and repairs
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
repair_design
repair_timing -setup

# legal placement, with the repairs' cells in the regions that hold them
join_unit_regions
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_stage_timing 3_dplace
write_stage 3_dplace
