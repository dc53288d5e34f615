source flow/lib/common.tcl
source flow/lib/built.tcl
source flow/conntrack_top/clock_hold.tcl
source flow/conntrack_top/regions.tcl
source flow/conntrack_top/channels.tcl

load_built_stage $out_dir/4_cts.odb
# the clock trunk goes on M6 and M7, since with M4 allowed it took the strips' signal layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-$max_routing_layer

# nets across the partition row through a channel
channel_buffers BUFx6f_ASAP7_75t_R

# global routing. 20 congestion iterations a round: top-30's global route with 100 a round took
# 1 h 41 min, with two clock nets' NDR dropped (GRT-0273) between rounds; two scratch repeats with 20
# a round ended with no overflow in 33 and 37 min, the first after dropping the same two NDRs, the
# second 1.2 ps from the stage's setup and 0.1 ps from its hold on the global routes
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 20 -congestion_report_file $out_dir/5_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_groute_first

# hold is left to the routed database, since on global routes its repair did not finish one
# iteration in an hour (top-9)
hold_clock_network
repair_design
repair_timing -setup -repair_tns 0 -max_iterations 200 -skip_last_gasp
release_clock_network
# legal placement, routes updated
global_route -start_incremental
# the repairs' new nets across the row too
channel_buffers BUFx6f_ASAP7_75t_R
join_unit_regions
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/5_groute.congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing 5_groute
report_corners 5_groute
write_stage 5_groute
