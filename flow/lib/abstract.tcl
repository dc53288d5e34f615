source flow/lib/common.tcl

# one corner a session, since with several loaded every view gets the slow clock-to-output
set corner $::env(ABSTRACT_CORNER)
set code $corner_files($corner)
load_stage $::env(ABSTRACT_SOURCE) $corner

# port budgets against a built tree
set tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set tree_built 1
    break
  }
}
if {$tree_built} {
  set ::clock_tree_built 1
}
set ::abstract_view 1
read_flow_constraints
set_kit_rc

# parasitics
set spef [file rootname $::env(ABSTRACT_SOURCE)].$code.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
puts "abstract: $corner corner, [expr {$tree_built ? "propagated" : "ideal"}] clocks, setup [format %.1f [sta::worst_slack -max]] hold [format %.1f [sta::worst_slack -min]]"

# timing model and abstract LEF
file mkdir $out_dir/abstract
write_timing_model -library_name ${design}_$code -cell_name $design $out_dir/abstract/${design}_$code.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/abstract/$design.lef
}
