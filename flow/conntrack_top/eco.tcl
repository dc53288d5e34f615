# Hold repair on the routed database with extracted parasitics: new buffers are
# placed beside fixed cells and their nets routed again.
source flow/lib/common.tcl

load_stage $out_dir/5_route.odb {slow fast}
set ::clock_tree_built 1
read_flow_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_route.$corner_files($corner).spef
}
apply_dont_use

foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
repair_timing -hold -hold_margin 5
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $out_dir/6_eco.drc.rpt
write_stage 6_eco
