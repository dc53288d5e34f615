# a cell that a repair places inside a unit's region joins that region's group. The legalizer keeps
# cells of no group out of every region: on top-29's first placement 1,091 buffers and gates lay in
# the five regions after global placement and none after detailed placement, some moved 80 um, so
# the buffers that the repairs put beside a region's registers ended at its edge. Top-27's routed
# hold buffers in front of the verdict merge's entry registers came out at 149.7 ps against an
# estimate of 89.0 ps. A legal cell of no group never lies in a region, so only cells placed since
# the last legalization join.
proc join_unit_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] != 1} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  set joined 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    foreach box $boxes {
      lassign $box left bottom right top group
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        $group addInst $inst
        incr joined
        # a member that overhangs its region's edge stops detailed placement on another member
        # of the group (DPL-0017 on top-30's global-route repair, a BUFx16f 0.16 um over the
        # verdict region's west edge), so it moves inside by the overhang
        set inst_box [$inst getBBox]
        lassign [$inst getLocation] place_x place_y
        set shift_x [expr {max(0, $left - [$inst_box xMin]) - max(0, [$inst_box xMax] - $right)}]
        set shift_y [expr {max(0, $bottom - [$inst_box yMin]) - max(0, [$inst_box yMax] - $top)}]
        if {$shift_x != 0 || $shift_y != 0} {
          $inst setLocation [expr {$place_x + $shift_x}] [expr {$place_y + $shift_y}]
          incr moved
        }
        break
      }
    }
  }
  puts "regions: $joined cells of no group join the region that holds them, $moved of them moved inside its edge"
}
