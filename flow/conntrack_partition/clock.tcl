# clock wires run on M5 and above, not at the platform's average layer
set_wire_rc -clock -layer M5

# The macros' clock pins join the register tree once it is built, so that the
# tree builder does not clock them apart from the flops that read them.
set macro_clocks {}
foreach master $macro_masters {
  foreach inst [instances_of_master $master] {
    set term [$inst findITerm clk]
    lappend macro_clocks $term [$term getNet]
    $term disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable

# each macro takes the leaf buffer nearest its clock pin
foreach {term root_net} $macro_clocks {
  lassign [instance_centre [$term getInst]] x y
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    lassign [instance_centre $inst] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  $term connect [expr {$best eq "" ? $root_net : [[$best findITerm Y] getNet]}]
}
