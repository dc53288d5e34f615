source flow/lib/common.tcl
source flow/lib/built.tcl

set stage $::env(SPEF_STAGE)
load_built_stage $out_dir/$stage.odb

# the kit has one set of extraction rules, written for each corner's views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach code {SS TT FF} {
  write_spef $out_dir/$stage.$code.spef
}
file delete $design.totCap

read_spef -corner slow $out_dir/$stage.SS.spef
read_spef -corner fast $out_dir/$stage.FF.spef
report_stage_timing $stage
report_corners $stage
