# later stages, both corners
proc load_built_stage {odb} {
  global min_routing_layer max_routing_layer
  load_stage $odb {slow fast}
  set ::clock_tree_built 1
  read_flow_constraints
  set_kit_rc
  apply_dont_use
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
}

# timing, cells, utilization, SLVT share
proc report_corners {name} {
  global out_dir
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set line [format "%s: setup slow wns %.1f tns %.1f, hold fast wns %.1f tns %.1f, %d cells, utilization %.1f%%, SLVT %.1f%%" \
    $name [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast] \
    $cells [expr {100.0 * $used / ([$core dx] * double([$core dy]))}] [expr {100.0 * $slvt / max(1, $cells)}]]
  puts $line
  set channel [open $out_dir/$name.summary w]
  puts $channel $line
  close $channel
}
