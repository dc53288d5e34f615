# Procedures of the repair on the routed database only (flow/<block>/eco.tcl);
# the earlier stages do not read them.

# Legal places for the repair's new and resized cells, with every unchanged
# cell where it was. Each changed cell keeps one free site on either side
# while it is placed, so that it abuts no untouched cell: on partition-5 the
# router found no access point on the scan input of a flop beside a new hold
# buffer (DRT-1231), in three tries that rerouted only nets. The sites are
# filled afterwards like any other gap.
proc place_changed_cells {before} {
  set block [ord::get_db_block]
  set held {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend changed $inst
    }
  }
  puts "eco: [llength $changed] new or resized cells placed with a free site on either side"
  # set_placement_padding takes names, which brackets turn into patterns
  foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $changed {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The router can find no access point on an untouched pin beside a new or
# moved cell (DRT-1231, seen in run partition-5 on a scan input). The nets of
# every cell that abuts a changed cell, in its row or the rows above and
# below, are routed again too. (Cells within two rows and 2 um gave 4,809
# such nets on partition-5, whose routing had not converged in an hour on
# four threads.)
proc add_neighbour_nets {changed_nets before} {
  set block [ord::get_db_block]
  set reach_y 0
  set reach_x 0
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
      [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set box [$inst getBBox]
    foreach near $boxes {
      lassign $near x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach term [$inst getITerms] {
          set net [$term getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            dict set changed_nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  return $changed_nets
}
