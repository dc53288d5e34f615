source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl
source flow/lib/power.tcl

# netlist with scan flops
read_kit slow
read_verilog $out_dir/1_synth.v
link_design $design
scan_replace_flops scan_en

# die, core and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# block floorplan
source flow/$block_dir/floorplan.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

source flow/$block_dir/pdn.tcl

write_stage 2_floorplan
