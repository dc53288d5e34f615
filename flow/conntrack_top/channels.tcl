# A signal net that runs from the south strip to the north strip with no pin beside the partitions
# (in a channel between two of them or at the row's ends) gets a buffer in the channel nearest its
# pins, which drives the pins on the far side from the driver. The global router detours such a
# net only a short way around a partition, and over the partitions the dense M7 leaves few tracks:
# top-30's clock tree stage left 10 such nets, and four of them, each 0.6 um wide, crossed
# partitions 1, 2 and 4 with 280 overflowing cells apiece after 100 congestion iterations, while
# the channels beside them held a few guides each. Top-29's 18 such nets had found tracks by luck.
proc channel_buffers {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "channels: no master $master_name"
  }
  set spans {}
  set row_bottom ""
  set row_top ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
    set row_bottom [expr {$row_bottom eq "" ? [$box yMin] : min($row_bottom, [$box yMin])}]
    set row_top [expr {$row_top eq "" ? [$box yMax] : max($row_top, [$box yMax])}]
  }
  if {[llength $spans] == 0} {
    error "channels: no partition in the block"
  }
  set spans [lsort -integer -index 0 $spans]
  set core [$block getCoreArea]
  # channel centres: the row's two ends and every gap between partitions
  set centres [list [expr {([$core xMin] + [lindex $spans 0 0]) / 2}]]
  for {set index 1} {$index < [llength $spans]} {incr index} {
    lappend centres [expr {([lindex $spans [expr {$index - 1}] 1] + [lindex $spans $index 0]) / 2}]
  }
  lappend centres [expr {([lindex $spans end 1] + [$core xMax]) / 2}]
  # half the partition row's height
  set middle_y [expr {($row_bottom + $row_top) / 2}]

  set rewired {}
  set count 0
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set south {}
    set north {}
    set beside 0
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] found x y
      if {!$found} {
        lassign [[$term getInst] getLocation] x y
      }
      set over 0
      foreach span $spans {
        if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
          set over 1
          break
        }
      }
      if {!$over} {
        set beside 1
        break
      }
      if {$y <= $row_bottom} {
        lappend south [list $term $x]
      } elseif {$y >= $row_top} {
        lappend north [list $term $x]
      }
    }
    if {$beside || [llength $south] == 0 || [llength $north] == 0} continue
    # the loads on the far side from the driver go behind the buffer
    set driver_south [expr {[lsearch -exact -index 0 $south $driver] >= 0}]
    set driver_x [lindex [expr {$driver_south ? [lsearch -inline -exact -index 0 $south $driver] : [lsearch -inline -exact -index 0 $north $driver]}] 1]
    set far [expr {$driver_south ? $north : $south}]
    if {[lsearch -exact -index 0 $far $driver] >= 0 || $driver_x eq ""} {
      error "channels: the driver of [$net getName] lies on neither side of the partition row"
    }
    set far_x 0.0
    foreach item $far {
      set far_x [expr {$far_x + [lindex $item 1]}]
    }
    set target [expr {($driver_x + $far_x / [llength $far]) / 2.0}]
    set centre [lindex $centres 0]
    foreach candidate $centres {
      if {abs($candidate - $target) < abs($centre - $target)} {
        set centre $candidate
      }
    }
    while {[$block findInst chanbuf_$index] ne "NULL"} {
      incr index
    }
    set name chanbuf_$index
    incr count
    set buffer [odb::dbInst_create $block $master $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    $buffer_net setSigType SIGNAL
    [$buffer findITerm A] connect $net
    foreach item $far {
      set term [lindex $item 0]
      $term disconnect
      $term connect $buffer_net
    }
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation [expr {int($centre - [$master getWidth] / 2)}] [expr {int($middle_y)}]
    $buffer setPlacementStatus PLACED
    dict set rewired [$net getName] $net
    dict set rewired [$buffer_net getName] $buffer_net
    puts [format "channels: %s crosses the partition row with no pin beside the partitions; %s at x %.1f um drives its %d pins on the far side" \
      [$net getName] $name [ord::dbu_to_microns $centre] [llength $far]]
  }
  puts "channels: $count nets across the partition row given a buffer in a channel"
  return $rewired
}
