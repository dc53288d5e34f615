# The top's repairs after its clock tree (stage_groute.tcl, eco.tcl) hold the
# tree's cells.

# The timing repair treats the clock network up to a port budget's reference
# pin as data path, and speeds it up by swapping its buffers to a faster
# threshold: on top-11 the repair on the global routes put 45 of the tree's
# buffers, the root and the north spine among them, into SLVT, and the
# routed north strip came out 132 ps earlier than the south (port registers
# 115.2 ps from their mean at SS). Every cell that drives a clock net is held
# while a repair runs, and released after it.
proc clock_network_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc hold_clock_network {} {
  set cells [clock_network_cells]
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  set ::held_clock_cells {}
  foreach inst $cells {
    dict set ::held_clock_cells [$inst getName] [[$inst getMaster] getName]
  }
  puts "repair: [llength $cells] clock network cells held"
}

# releases the held cells, and fails if a repair changed one of them
proc release_clock_network {} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name master} $::held_clock_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    $inst setDoNotTouch 0
    if {[[$inst getMaster] getName] ne $master} {
      incr changed
    }
  }
  if {$changed > 0} {
    error "repair: $changed held clock network cells changed master"
  }
  puts "repair: clock network cells released, none changed"
}
