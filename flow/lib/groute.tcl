source flow/lib/common.tcl
source flow/lib/built.tcl

load_built_stage $out_dir/4_cts.odb

# routing resources
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
if {[file exists flow/$block_dir/route.tcl]} {
  source flow/$block_dir/route.tcl
}

# global routing
global_route -congestion_iterations 100 -congestion_report_file $out_dir/5_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_groute_first

# repairs on the global routes
repair_design
repair_timing -setup -setup_margin 15
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
apply_dont_use

# legal placement, routes updated
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/5_groute.congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage_timing 5_groute
report_corners 5_groute
write_stage 5_groute
