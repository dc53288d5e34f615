source flow/lib/strap_spacing.tcl

# the grid generator's straps in the east channel beside the end partition stand 0.52 um apart on M9,
# where M9.S.8 asks 1 um (top-27's floorplan); 1.04 um as in the west channel
space_straps M9 1.04

# Last setup misses on the routed layout: cells on paths that miss setup at the slow corner on the
# layout's own extraction go to the SLVT master of the same footprint, which keeps every place and
# wire (the top's repairs route every net again, two to three hours each with the partitions' grid).
# A swap that leaves its output under 5 ps of hold at the fast corner, or under its hold before, is
# taken back. Clock network cells and the partitions stay.
proc extract_final {} {
  global out_dir platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach code {SS FF} {
    write_spef $out_dir/6_final_vt.$code.spef
  }
  read_spef -corner slow $out_dir/6_final_vt.SS.spef
  read_spef -corner fast $out_dir/6_final_vt.FF.spef
  foreach code {SS FF} {
    file delete $out_dir/6_final_vt.$code.spef
  }
  global design
  file delete $design.totCap
}
proc slvt_master {name} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} {
    return ""
  }
  return ${base}_ASAP7_75t_SL
}
extract_final
puts [format "final: before Vt swaps, setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
set vt_target 0.0
set vt_swaps 0
set vt_taken_back 0
for {set round 0} {$round < 8} {incr round} {
  # paths first, since a timing query after a swap frees them
  set candidates {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 -slack_max $vt_target] {
    set endpoint [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0 || [sta::is_clock $pin]} continue
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL" || [$term getIoType] ne "OUTPUT"} continue
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock] || [slvt_master [[$inst getMaster] getName]] eq ""} continue
      lappend candidates [list [$inst getName] [get_full_name $pin] $endpoint]
    }
  }
  if {[llength $candidates] == 0} break
  set changed 0
  foreach item $candidates {
    lassign $item name pin_name endpoint
    set endpoint_pin [get_pins -quiet $endpoint]
    if {$endpoint_pin eq ""} {
      set endpoint_pin [get_ports $endpoint]
    }
    if {[get_property $endpoint_pin slack_max] >= $vt_target} continue
    set inst [[ord::get_db_block] findInst $name]
    set original [[$inst getMaster] getName]
    set master [slvt_master $original]
    if {$master eq ""} continue
    set hold_before [get_property [get_pins $pin_name] slack_min]
    replace_cell [get_cells $name] $master
    set hold_after [get_property [get_pins $pin_name] slack_min]
    if {$hold_after < 5.0 && $hold_after < $hold_before} {
      replace_cell [get_cells $name] $original
      incr vt_taken_back
      continue
    }
    incr vt_swaps
    incr changed
  }
  puts [format "final: Vt round %d, %d cells to SLVT, setup %.1f ps, hold %.1f ps" $round $changed \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
  if {$changed == 0} break
}
puts "final: $vt_swaps cells to SLVT on setup misses, $vt_taken_back swaps taken back for hold"
