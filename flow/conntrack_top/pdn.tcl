# supplies by region
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD_TRK -inst_pattern {u_partition_.*} -pin_pattern {^VDD_TRK$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS -secondary_power VDD_TRK

# M8 and M9 strap sizes. M9 allows 2 um at most, so a pad lands on a band of 2 um straps, 3 um apart
# in the strips and 1.1 um apart over the partitions
set m8_width 2.0
set m8_spacing 1.0
set m9_width 2.0
set pad_pitch 5.0
set m9_pitch 3.1
set pad_straps [expr {int(floor(($bump_pad + $pad_pitch - $m9_width) / $pad_pitch))}]

# the strips' M8 keeps out of the channels, where a strip strap in line with a partition bridge
# of another net would short it
set channel_blockages {}
set m8 [[ord::get_db_tech] findLayer M8]
set ordered [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $partitions]
foreach west [lrange $ordered 0 end-1] east [lrange $ordered 1 end] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  lappend channel_blockages [odb::dbObstruction_create [ord::get_db_block] $m8 [$west_box xMax] \
    [$west_box yMin] [$east_box xMin] [$west_box yMax]]
}

# strip and channel grid
set strap_pitch 10.8
set first_column [lindex $bump_columns 0]
define_pdn_grid -name strips -voltage_domains Core
add_pdn_stripe -grid strips -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid strips -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid strips -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid strips -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid strips -layer M7 -width 0.544 -spacing 0.48 -pitch $strap_pitch -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid strips -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch [expr {2 * ($m8_width + $m8_spacing)}] -offset 1.0 -nets {VDD VSS}
for {set strap 0} {$strap < $pad_straps} {incr strap} {
  set shift [expr {($strap - ($pad_straps - 1) / 2.0) * $pad_pitch}]
  add_pdn_stripe -grid strips -layer M9 -width $m9_width -spacing [expr {50.0 - $m9_width}] -pitch 100.0 \
    -offset [expr {$first_column - [lindex $core_area 0] + $shift}] -nets {VDD VSS}
}

# channel logic draws VDD along M5 and M7 alone, so each channel gets up to three more M7 straps
set strip_straps {}
for {set strap 0} {$strap * $strap_pitch < [lindex $core_area 2]} {incr strap} {
  set vdd [expr {[lindex $core_area 0] + 2.0 + $strap * $strap_pitch}]
  lappend strip_straps $vdd [expr {$vdd + 1.024}]
}
foreach west [lrange $ordered 0 end-1] east [lrange $ordered 1 end] {
  set low [expr {[ord::dbu_to_microns [[$west getBBox] xMax]] + [lindex $macro_halo 0] + 0.6}]
  set high [expr {[ord::dbu_to_microns [[$east getBBox] xMin]] - [lindex $macro_halo 0] - 0.6}]
  set added {}
  for {set x [expr {0.064 * ceil($low / 0.064)}]} {$x <= $high && [llength $added] < 3} {set x [expr {$x + 0.064}]} {
    set free 1
    foreach other $strip_straps {
      if {abs($x - $other) < 1.1} {
        set free 0
      }
    }
    foreach other $added {
      if {abs($x - $other) < 2.0} {
        set free 0
      }
    }
    if {$free} {
      lappend added $x
      add_pdn_stripe -grid strips -layer M7 -width 0.544 -pitch $strap_pitch -number_of_straps 1 \
        -offset [expr {$x - [lindex $core_area 0]}] -nets VDD
    }
  }
}

# strip grid vias
add_pdn_connect -grid strips -layers {M1 M2}
add_pdn_connect -grid strips -layers {M2 M5}
add_pdn_connect -grid strips -layers {M5 M6}
add_pdn_connect -grid strips -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid strips -layers {M7 M8}
add_pdn_connect -grid strips -layers {M8 M9} -cut_pitch {0.114 0.114}

# partition straps over the pin pairs
set m9_bands {}
set pin_pitch 5.4
lassign [master_size conntrack_partition] partition_width partition_height
set centre_offset [expr {$partition_width / 2 - $pin_pitch * floor($partition_width / 2 / $pin_pitch)}]
foreach partition $partitions {
  set name [$partition getName]
  set left [ord::dbu_to_microns [[$partition getBBox] xMin]]
  define_pdn_grid -name $name -macro -instances $name -voltage_domains Core -halo {0 0 0 0}
  # M7 as dense as its spacing allows, since the sign-off draws each partition's current at one point
  # and the drop near that point is spread over M7
  add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.096 -pitch 1.28 -offset $centre_offset \
    -nets {VDD_TRK VSS}
  add_pdn_stripe -grid $name -layer M8 -width $m8_width -spacing $m8_spacing \
    -pitch [expr {2 * ($m8_width + $m8_spacing)}] -offset 1.0 -nets {VSS VDD_TRK}
  # each bump column's net takes the M9 straps from its column to half way to the next column, or to
  # the partition's centre; pdngen drops a strap nearer than 3 um to another net's strap without a
  # message, and narrows straps near a partition's east edge, so the bands stand 3 um apart and 1 um
  # inside the edges. A band is one stripe of several straps, since pdngen also dropped every other
  # strap of a band drawn one strap to a stripe at gaps under 3 um
  set columns {}
  foreach column [dict get $partition_bump_columns $name] {
    lappend columns [list [lindex $column 0] [expr {[lindex $column 1] - $left}]]
  }
  set columns [lsort -real -index 1 $columns]
  set centre [expr {$partition_width / 2}]
  set bounds 0.0
  foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    set west_x [lindex $west 1]
    set east_x [lindex $east 1]
    lappend bounds [expr {$west_x < $centre && $east_x > $centre ? $centre : ($west_x + $east_x) / 2}]
  }
  lappend bounds $partition_width
  set gap 3.0
  foreach column $columns low [lrange $bounds 0 end-1] high [lrange $bounds 1 end] {
    lassign $column net x
    set from [expr {max($low + $gap / 2, 1.0)}]
    set to [expr {min($high - $gap / 2, $partition_width - 1.0)}]
    set first [expr {int(ceil(($from + $m9_width / 2 - $x) / $m9_pitch))}]
    set last [expr {int(floor(($to - $m9_width / 2 - $x) / $m9_pitch))}]
    if {$last >= $first} {
      add_pdn_stripe -grid $name -layer M9 -width $m9_width -pitch $m9_pitch -spacing [expr {$m9_pitch - $m9_width}] \
        -number_of_straps [expr {$last - $first + 1}] -offset [expr {$x + $first * $m9_pitch}] -nets $net
      set box [$partition getBBox]
      lappend m9_bands [list $net [expr {$left + $x + $first * $m9_pitch - $m9_width / 2}] \
        [expr {$left + $x + $last * $m9_pitch + $m9_width / 2}] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box yMax]]]
    }
  }
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $name -layers {M7 M8}
  add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch {0.114 0.114}
}

pdngen

# M9 rungs across each band, 2 um tall and 6 um apart over the net's own M8 straps. A bump feeds one
# strap of its band, so without rungs the band carries no current sideways and the M8 below takes it
# all from the bump's column to the partition's centre. The mesh keeps every M9 shape 2 um wide
# (M9.W.5) and its holes 1.1 um wide (M9.S.8).
set m9 [[ord::get_db_tech] findLayer M9]
set rungs 0
foreach band $m9_bands {
  lassign $band net_name west east bottom top
  set wire [lindex [[[ord::get_db_block] findNet $net_name] getSWires] 0]
  set y [expr {$bottom + ($net_name eq "VSS" ? 1.0 : 4.0)}]
  while {$y + $m9_width <= $top} {
    odb::dbSBox_create $wire $m9 [ord::microns_to_dbu $west] [ord::microns_to_dbu $y] \
      [ord::microns_to_dbu $east] [ord::microns_to_dbu [expr {$y + $m9_width}]] STRIPE
    incr rungs
    set y [expr {$y + 6.0}]
  }
}
puts "power: $rungs M9 rungs over the partitions"

# M8 blockages lifted
foreach blockage $channel_blockages {
  odb::dbObstruction_destroy $blockage
}

# M8 bridges across the channels
bridge_strap_gaps VDD_TRK M8 20
bridge_strap_gaps VSS M8 20

# pins on M9 for the bumps
pins_on_straps {VDD VDD_TRK VSS} M9
