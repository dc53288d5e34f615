source flow/lib/common.tcl
source flow/lib/scan.tcl

load_stage $out_dir/2_floorplan.odb slow
read_flow_constraints
set_kit_rc
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# a quick placement without ports orders the scan chains
global_placement -skip_io -density $place_density
set chains [scan_stitch $scan_chains $scan_avoid_last]
write_chain_report $out_dir/scan_chains.txt $chains

remove_buffers
buffer_ports

# the scan enable's net is left to the detailed placement's repair, since the timing-driven
# passes' repair stopped on its 13,572 loads (RSZ-2008) once the alarm registers were fixed
set scan_enable_buffer [get_cells -of_objects [get_pins -of_objects [get_nets scan_en]]]
set scan_enable_net [get_nets -of_objects [get_pins -of_objects $scan_enable_buffer -filter "direction == output"]]
puts "place: [get_full_name $scan_enable_net] of [get_full_name $scan_enable_buffer] kept from the placement's repair"
set_dont_touch $scan_enable_net
global_placement -density $place_density -timing_driven {*}$place_options -pad_left 1 -pad_right 1
unset_dont_touch $scan_enable_net

global_connect
estimate_parasitics -placement
report_stage_timing 3_place
write_stage 3_place
