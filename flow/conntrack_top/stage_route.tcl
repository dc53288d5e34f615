source flow/lib/common.tcl
source flow/lib/built.tcl

load_built_stage $out_dir/5_groute.odb

# fill and decap
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# detailed routing
detailed_route -output_drc $out_dir/5_route.drc.rpt -output_maze $out_dir/5_route.maze.log \
  -drc_report_iter_step 5 -verbose 1
set markers 0
if {[file exists $out_dir/5_route.drc.rpt]} {
  set channel [open $out_dir/5_route.drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "5_route: $markers router violations"
write_stage 5_route
