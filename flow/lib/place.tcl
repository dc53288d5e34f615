source flow/lib/common.tcl
source flow/lib/scan.tcl

load_stage $out_dir/2_floorplan.odb slow
read_flow_constraints
set_kit_rc
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# scan order from a quick placement
global_placement -skip_io -density $place_density
set chains [scan_stitch $scan_chains $scan_avoid_last]
write_chain_report $out_dir/scan_chains.txt $chains

# timing-driven placement
remove_buffers
buffer_ports
global_placement -density $place_density -timing_driven {*}$place_options -pad_left 1 -pad_right 1

global_connect
estimate_parasitics -placement
report_stage_timing 3_place
write_stage 3_place
