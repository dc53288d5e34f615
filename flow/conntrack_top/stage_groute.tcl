# Global routing of the top, with a bounded timing repair on the global routes
# in place of the library's unbounded one.
source flow/lib/common.tcl
source flow/lib/built.tcl

load_built_stage $out_dir/4_cts.odb

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 100 -congestion_report_file $out_dir/5_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_groute_first

repair_design
repair_timing -setup -repair_tns 0 -max_iterations 200 -skip_last_gasp
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -max_iterations 200
apply_dont_use
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/5_groute.congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing 5_groute
report_corners 5_groute
write_stage 5_groute
