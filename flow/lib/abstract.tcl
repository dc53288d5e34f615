source flow/lib/common.tcl

# one corner a session: with several loaded, every view gets the slow clock-to-output
set corner $::env(ABSTRACT_CORNER)
set code $corner_files($corner)
load_stage $::env(ABSTRACT_SOURCE) $corner
set ::abstract_view 1
read_flow_constraints
set_kit_rc

set spef [file rootname $::env(ABSTRACT_SOURCE)].$code.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {[llength [get_cells -quiet -filter "ref_name =~ CLKBUF*||ref_name =~ BUFx*" cts_*]]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

file mkdir $out_dir/abstract
write_timing_model -library_name ${design}_$code -cell_name $design $out_dir/abstract/${design}_$code.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/abstract/$design.lef
}
