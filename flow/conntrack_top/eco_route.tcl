# the top's repair and last repair route every signal and clock net again from its global route,
# as the route stage does, in place of eco_cells.tcl's incremental routing. routed incrementally,
# with the wires of unchanged nets kept, the router stopped on a pin without access point
# (DRT-1231) in the first run of every repair and last repair of top-22e, top-23 and top-27, and
# the runs that went on after ripping up the wires near that pin ended with 351 to 1313
# violations after 68 iterations, where the route stage ends with none
proc eco_detailed_route {drc_report log_file} {
  set ripped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  puts "eco: the wires of $ripped nets come out; every net is routed again from its global route"
  if {[catch {detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1} message]} {
    error "eco: detailed routing stopped: $message (log $log_file)"
  }
}
