lassign [core_box] core_left core_bottom core_right core_top
set die_width [lindex $die_area 2]
set die_height [lindex $die_area 3]
set middle [expr {$die_width / 2}]

# partitions in one row
set partitions [instances_of_master conntrack_partition]
lassign [master_size conntrack_partition] partition_width partition_height
set count [llength $partitions]
set row_width [expr {$count * $partition_width + ($count - 1) * $partition_gap}]
set pitch [expr {$partition_width + $partition_gap}]
set row_left [expr {0.048 * round(($die_width - $row_width) / 2 / 0.048)}]
set row_bottom [expr {$core_bottom + $south_strip}]
set index 0
foreach partition $partitions {
  set partition_index([$partition getName]) $index
  place_macro -macro_name [$partition getName] -location [list [expr {$row_left + $index * $pitch}] $row_bottom] \
    -orientation R0
  incr index
}
set north_strip_bottom [expr {$row_bottom + $partition_height}]

# rows are cut at the partitions before any cell is fixed, since the tap stage cuts only free rows
# and uncut rows shorted VDD to VDD_TRK (top-10)
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x [lindex $macro_halo 0] \
  -halo_width_y [lindex $macro_halo 1]
puts "floorplan: $count partitions from x [format %.2f $row_left], north strip [format %.2f [expr {$core_top - $north_strip_bottom}]] um"

# pin placement by unit
set vertical [lindex $pin_layers 1]
set horizontal [lindex $pin_layers 0]
spread_pins clk_core top [expr {$middle - 0.2}] [expr {$middle + 0.2}] $vertical
spread_pins [lsort -dictionary [port_names {desc0_valid desc0_ready desc0_data*}]] top \
  [expr {$middle - 200}] [expr {$middle - 2}] $vertical
spread_pins [lsort -dictionary [port_names {desc1_valid desc1_ready desc1_data*}]] top \
  [expr {$middle + 2}] [expr {$middle + 200}] $vertical
spread_pins [lsort -dictionary [port_names {verdict0_*}]] bottom [expr {$middle - 30}] [expr {$middle - 2}] $vertical
spread_pins [lsort -dictionary [port_names {verdict1_*}]] bottom [expr {$middle + 2}] [expr {$middle + 30}] $vertical
spread_pins [lsort -dictionary [port_names {evict_*}]] right [expr {$core_bottom + 1}] [expr {$row_bottom - 1}] $horizontal
spread_pins [lsort -dictionary [port_names {hclk hresetn ahb_* irq_alarm}]] left \
  [expr {$north_strip_bottom + 1}] [expr {$core_top - 1}] $horizontal
spread_pins [lsort -dictionary [port_names {rst_core_n pwr_trk_en pwr_trk_good scan_en test_mode scan_in* scan_out*}]] left \
  [expr {$core_bottom + 1}] [expr {$row_bottom - 1}] $horizontal

# units and their regions

# synthesis flattens the top, so a register joins the unit of the port or partition pin that its
# logic reaches, else its module's (the verdict merge's counts take the top's net names); a gate joins
# the region of most of its loads
set unit_of_port {
  {evict_*} evict
  {verdict0_* verdict1_*} verdict
  {desc0_* desc1_*} ingress
}
set unit_of_module {
  {^u_domain_control\.u_alarm_sender\.(?:pending|last_bucket)\\?\[} alarm
  {^u_domain_control\.} control
  {^u_evict_merge\.} evict
  {^u_verdict_merge\.} verdict
  {^count_(?:bypass|lost)\\?\[} verdict
  {^u_(?:ingress_buffer|hash_stage|dispatch_unit)\.} ingress
  {^lane_(?:request|park)_(west|east)\\?\[} lane
  {^u_request_slice_([0-9]+)\.} request
  {^u_return_slice_([0-9]+)\.} return
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
}

proc is_data_input {term} {
  set name [[$term getMTerm] getName]
  return [expr {[$term isInputSignal] && $name ni {CLK SE SI}}]
}

proc port_unit {name} {
  global unit_of_port
  foreach {patterns unit} $unit_of_port {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $unit
      }
    }
  }
  return ""
}

# partition pins by edge
proc partition_pin_unit {term} {
  global partition_index
  set inst [$term getInst]
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$term getAvgXY] found x y
  set side [expr {$y > $middle ? "request" : "return"}]
  return "${side}_$partition_index([$inst getName])"
}

# units that a net reaches
proc net_sinks {net} {
  global sinks_of
  if {[info exists sinks_of($net)]} {
    return $sinks_of($net)
  }
  set sinks_of($net) {}
  set found {}
  foreach term [$net getITerms] {
    if {![is_data_input $term]} continue
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend found [partition_pin_unit $term]
    } elseif {[is_register $inst]} {
      lappend found "register:[$inst getName]"
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[net_sinks [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found "port:[port_unit [$bterm getName]]"
    }
  }
  set sinks_of($net) [lsort -unique $found]
  return $sinks_of($net)
}

proc net_sources {net} {
  global sources_of
  if {[info exists sources_of($net)]} {
    return $sources_of($net)
  }
  set sources_of($net) {}
  set found {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend found [partition_pin_unit $term]
    } elseif {[is_register $inst]} {
      lappend found "register:[$inst getName]"
    } else {
      foreach input [$inst getITerms] {
        if {[is_data_input $input] && [$input getNet] ne "NULL"} {
          lappend found {*}[net_sources [$input getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found "port:[port_unit [$bterm getName]]"
    }
  }
  set sources_of($net) [lsort -unique $found]
  return $sources_of($net)
}

# single unit of a kind
proc single_unit {items kinds} {
  set units {}
  foreach item $items {
    if {[regexp {^(request|return)_[0-9]+$} $item] && "pin" in $kinds} {
      lappend units $item
    } elseif {[regexp {^port:(.+)$} $item -> unit] && "port" in $kinds} {
      lappend units $unit
    }
  }
  set units [lsort -unique $units]
  return [expr {[llength $units] == 1 ? [lindex $units 0] : ""}]
}

proc register_inputs {inst} {
  set found {}
  foreach term [$inst getITerms] {
    if {[is_data_input $term] && [$term getNet] ne "NULL"} {
      lappend found {*}[net_sources [$term getNet]]
    }
  }
  return $found
}

proc register_outputs {inst} {
  set found {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend found {*}[net_sinks [$term getNet]]
    }
  }
  return $found
}

proc assign_units {fenced_units growing_units} {
  global unit_of_module unit
  set block [ord::get_db_block]
  array unset unit
  set registers {}
  set gates {}
  set clock_gates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAP* [$master getName]] || [string match TIE* [$master getName]]} continue
    if {[string match ICG* [$master getName]]} {
      lappend clock_gates $inst
    } elseif {[is_register $inst]} {
      lappend registers $inst
    } else {
      lappend gates $inst
    }
  }

  # registers by port, pin, module
  set open {}
  foreach inst $registers {
    set name [$inst getName]
    set inputs [register_inputs $inst]
    set outputs [register_outputs $inst]
    set found [single_unit [concat $inputs $outputs] port]
    if {$found eq ""} {
      set found [single_unit [concat $inputs $outputs] pin]
    }
    if {$found eq ""} {
      foreach {pattern module_unit} $unit_of_module {
        if {[regexp $pattern $name -> index]} {
          set found [expr {[info exists index] && $index ne "" ? "${module_unit}_$index" : $module_unit}]
          unset -nocomplain index
          break
        }
      }
    }
    if {$found ne ""} {
      set unit($name) $found
    } else {
      lappend open [list $inst $inputs $outputs]
    }
  }

  # the rest join a unit that all their registered inputs come from, unless they drive another
  # fenced unit
  set most_passes [expr {[llength $open] + 1}]
  for {set changed 1; set pass 0} {$changed} {incr pass} {
    if {$pass == $most_passes} {
      error "floorplan: registers still joining units after $most_passes passes"
    }
    set changed 0
    set still {}
    foreach item $open {
      lassign $item inst inputs outputs
      set units {}
      foreach input $inputs {
        if {[regexp {^register:(.+)$} $input -> source] && $source ne [$inst getName]} {
          lappend units [expr {[info exists unit($source)] ? $unit($source) : "open"}]
        }
      }
      set units [lsort -unique $units]
      set reached {}
      foreach output $outputs {
        if {[regexp {^register:(.+)$} $output -> sink] && [info exists unit($sink)] && $unit($sink) in $fenced_units} {
          lappend reached $unit($sink)
        }
      }
      set reached [lsort -unique $reached]
      if {[llength $units] == 1 && $units in $growing_units && ([llength $reached] == 0 || $reached eq $units)} {
        set unit([$inst getName]) $units
        set changed 1
      } else {
        lappend still $item
      }
    }
    set open $still
  }

  # clock gates follow their registers
  foreach inst $clock_gates {
    set units {}
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
      set sink [[$term getInst] getName]
      if {[$term isInputSignal] && [info exists unit($sink)]} {
        lappend units $unit($sink)
      }
    }
    set units [lsort -unique $units]
    if {[llength $units] == 1} {
      set unit([$inst getName]) $units
    }
  }

  # gates join the one fenced unit that they drive, unless most of their loads lie outside it
  foreach inst $gates {
    set units {}
    set outside 0
    foreach output [register_outputs $inst] {
      set sink_unit ""
      if {[regexp {^register:(.+)$} $output -> sink] && [info exists unit($sink)]} {
        set sink_unit $unit($sink)
      } elseif {[regexp {^port:(.+)$} $output -> port]} {
        set sink_unit $port
      }
      if {$sink_unit in $fenced_units} {
        lappend units $sink_unit
      } else {
        incr outside
      }
    }
    if {[llength [lsort -unique $units]] == 1 && [llength $units] >= $outside} {
      set unit([$inst getName]) [lindex $units 0]
    }
  }
}

# units and their areas
assign_units {evict control verdict} {evict}
set block [ord::get_db_block]
array unset unit_members
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists unit($name)]} {
    lappend unit_members($unit($name)) $inst
  }
}
proc unit_area {name} {
  global unit_members
  set area 0.0
  foreach inst $unit_members($name) {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# region of a unit
proc unit_region {name left bottom right top} {
  global unit_members core_left core_bottom
  set block [ord::get_db_block]
  set site_width 0.054
  set row_height 0.27
  set left [expr {$core_left + $site_width * round(($left - $core_left) / $site_width)}]
  set right [expr {$core_left + $site_width * round(($right - $core_left) / $site_width)}]
  set bottom [expr {$core_bottom + $row_height * round(($bottom - $core_bottom) / $row_height)}]
  set top [expr {$core_bottom + $row_height * round(($top - $core_bottom) / $row_height)}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  set group [odb::dbGroup_create $region $name]
  foreach inst $unit_members($name) {
    $group addInst $inst
  }
  set fill [expr {100.0 * [unit_area $name] / (($right - $left) * ($top - $bottom))}]
  puts [format "floorplan: region %-10s %4d cells in %.1f x %.1f um at (%.1f %.1f), %.0f%% filled" \
    $name [llength $unit_members($name)] [expr {$right - $left}] [expr {$top - $bottom}] $left $bottom $fill]
}

# the eviction merge gets a region at the east end of the south strip. The placer fences a region
# only roughly and the legalizer moves strays at most 100 rows (DPL-0036), so bands of 20 rows at
# the core edges and 40 along the partitions stay free. Other regions pushed the port buffers aside
# or stalled global placement (GPL-0307).
set fill 0.30
set slice_band 10.8
set edge_band 5.4
set bottom [expr {$core_bottom + $edge_band}]
set top [expr {$row_bottom - [lindex $macro_halo 1] - $slice_band}]
set right [expr {$core_right - $edge_band}]
set width [expr {[unit_area evict] / ($top - $bottom) / $fill}]
unit_region evict [expr {$right - $width}] $bottom $right $top

# the AHB slave, register file and sequencer get a region at the west end of the north strip;
# placed freely, the sequencer's state logic crossed the partition row four times in one cycle
set bottom [expr {$north_strip_bottom + [lindex $macro_halo 1] + $slice_band}]
set top [expr {$core_top - $edge_band}]
set left [expr {$core_left + $edge_band}]
set width [expr {[unit_area control] / ($top - $bottom) / $fill}]
unit_region control $left $bottom [expr {$left + $width}] $top

# the verdict merge gets a region at the centre of the south strip, by its ports, with the
# eviction merge's bands; placed freely a third of it went into the north strip (top-15). It is
# filled to 25% only, since its queues' multiplexers at 30% kept global routing in overflow for
# an hour under the trunk (top-22b).
set bottom [expr {$core_bottom + $edge_band}]
set top [expr {$row_bottom - [lindex $macro_halo 1] - $slice_band}]
set width [expr {[unit_area verdict] / ($top - $bottom) / 0.25}]
unit_region verdict [expr {$middle - $width / 2}] $bottom [expr {$middle + $width / 2}] $top

# each copy of the lane registers gets a region in the middle of its half of the north strip, with
# the bands of the control region, so that no lane runs more than about 400 um to a slice. One
# copy at the centre missed setup by 22.1 ps on the lanes to partition 7's slice (top-22e).
set bottom [expr {$north_strip_bottom + [lindex $macro_halo 1] + $slice_band}]
set top [expr {$core_top - $edge_band}]
foreach {name first last} {lane_west 0 3 lane_east 4 7} {
  set found [expr {[info exists unit_members($name)] ? [llength $unit_members($name)] : 0}]
  if {$found != 296} {
    error "floorplan: expected 296 lane registers in $name, found $found"
  }
  set centre [expr {$row_left + ($first * $pitch + $last * $pitch + $partition_width) / 2.0}]
  set width [expr {[unit_area $name] / ($top - $bottom) / $fill}]
  unit_region $name [expr {$centre - $width / 2}] $bottom [expr {$centre + $width / 2}] $top
}

# registers that reach every slice and the eviction count relay are fixed at the centre of the
# row, since the placer pulled them west and the paths to the east slices crossed the strip twice
set centre_pattern {^(reset|dispatch_enable_q|bypass_enable_q|clamp_open_q|trk_clock_enable_q|trk_reset_n_q|count_evicted_centre)\$}
set centre_registers {}
foreach inst [$block getInsts] {
  if {[regexp $centre_pattern [$inst getName]]} {
    lappend centre_registers $inst
  }
}
if {[llength $centre_registers] != 7} {
  error "floorplan: expected seven registers at the centre, found [llength $centre_registers]"
}
set centre_x [expr {$row_left + ($count / 2) * $pitch - $partition_gap / 2.0 - 0.5}]
set centre_x [expr {$core_left + 0.054 * round(($centre_x - $core_left) / 0.054)}]
set centre_row [expr {round(($row_bottom + $partition_height / 2 - $core_bottom) / 0.27) - [llength $centre_registers] / 2}]
foreach inst [lsort -command compare_instance_names $centre_registers] {
  set y [expr {$core_bottom + 0.27 * $centre_row}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [ord::microns_to_dbu $y] && [$box xMin] <= [ord::microns_to_dbu $centre_x] &&
        [$box xMax] > [ord::microns_to_dbu $centre_x]} {
      $inst setOrient [$row getOrient]
    }
  }
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  $inst setLocation [ord::microns_to_dbu $centre_x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s fixed at (%.3f %.3f) %s" [$inst getName] $centre_x $y [$inst getOrient]]
  incr centre_row
}

# registers fixed side by side in one row from x
proc fix_in_row {insts x y} {
  global core_left
  set block [ord::get_db_block]
  foreach inst [lsort -command compare_instance_names $insts] {
    set x [expr {$core_left + 0.054 * round(($x - $core_left) / 0.054)}]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set orient ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == [ord::microns_to_dbu $y] && [$box xMin] <= [ord::microns_to_dbu $x] &&
          [$box xMax] >= [ord::microns_to_dbu [expr {$x + $width}]]} {
        set orient [$row getOrient]
      }
    }
    if {$orient eq ""} {
      error "floorplan: no row holds [$inst getName] at ([format %.3f $x] [format %.3f $y])"
    }
    $inst setOrient $orient
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + 0.5}]
  }
}

proc partition_pin_xs {partition pattern} {
  set xs {}
  foreach term [$partition getITerms] {
    if {[string match $pattern [[$term getMTerm] getName]]} {
      lassign [$term getAvgXY] found x y
      lappend xs [ord::dbu_to_microns $x]
    }
  }
  return $xs
}

# the slice registers at a partition's alarm and request valid pins are fixed in a row beside
# those pins, two rows outside the halo; placed freely they followed their other ends to the
# centre, up to 1,400 um from the pin (top-15, -145.1 ps on placement estimates)
set row_height 0.27
set south_row [expr {$core_bottom + $row_height * floor(($row_bottom - [lindex $macro_halo 1] - $core_bottom) / $row_height) - 2 * $row_height}]
set north_row [expr {$core_bottom + $row_height * ceil(($north_strip_bottom + [lindex $macro_halo 1] - $core_bottom) / $row_height) + 2 * $row_height}]
foreach partition $partitions {
  set index $partition_index([$partition getName])
  set alarm_registers {}
  set valid_registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^u_return_slice_${index}\\.alarm_valid_q" $name] ||
        ([regexp {^alarm_bucket\\?\[([0-9]+)\\?\]} $name -> bit] && $bit / 8 == $index)} {
      lappend alarm_registers $inst
    } elseif {[regexp {^req_valid\\?\[([0-9]+)\\?\]} $name -> bit] && $bit / 2 == $index} {
      lappend valid_registers $inst
    }
  }
  set alarm_pins [partition_pin_xs $partition alarm_*]
  set valid_pins [concat [partition_pin_xs $partition req0_valid] [partition_pin_xs $partition req1_valid]]
  if {[llength $alarm_registers] != 9 || [llength $alarm_pins] != 9 || [llength $valid_registers] != 2 || [llength $valid_pins] != 2} {
    error "floorplan: slice $index has [llength $alarm_registers] alarm registers for [llength $alarm_pins] pins\
      and [llength $valid_registers] request valid registers for [llength $valid_pins] pins"
  }
  fix_in_row $alarm_registers [expr {[tcl::mathfunc::min {*}$alarm_pins] - 2.0}] $south_row
  fix_in_row $valid_registers [expr {[tcl::mathfunc::min {*}$valid_pins] - 1.0}] $north_row
  puts [format "floorplan: slice %d alarm registers fixed at (%.3f %.3f), request valid registers at (%.3f %.3f)" $index \
    [expr {[tcl::mathfunc::min {*}$alarm_pins] - 2.0}] $south_row [expr {[tcl::mathfunc::min {*}$valid_pins] - 1.0}] $north_row]
}

# the alarm sender's sticky flags and last buckets load every slice's alarm registers in one
# cycle, so they are fixed in four rows of 18 in the north strip at the centre, at most about
# 800 um from any slice (top-15: -190.7 ps from the control region at the west end). A region
# for the whole handshake in the centre channel took the channel's routing (top-17).
set alarm_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_domain_control\.u_alarm_sender\.(pending|last_bucket)\\?\[} [$inst getName]]} {
    lappend alarm_registers $inst
  }
}
if {[llength $alarm_registers] != 72} {
  error "floorplan: expected 72 alarm sender registers, found [llength $alarm_registers]"
}
set alarm_registers [lsort -command compare_instance_names $alarm_registers]
set alarm_row [expr {$north_row + ceil(($slice_band + 1.0) / $row_height) * $row_height}]
for {set row 0} {$row < 4} {incr row} {
  fix_in_row [lrange $alarm_registers [expr {$row * 18}] [expr {$row * 18 + 17}]] [expr {$middle - 15.0}] \
    [expr {$alarm_row + $row * $row_height}]
}
puts [format "floorplan: 72 alarm sender registers fixed in four rows from (%.3f %.3f)" [expr {$middle - 15.0}] $alarm_row]

# the flush copy for the merges is fixed in the north strip at the centre, above the alarm
# sender's rows; fixed in the channel at mid-height its repeaters were legalized into four
# channels (top-18, -337.6 ps at global route)
set flush_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^flush_q\$} [$inst getName]]} {
    lappend flush_registers $inst
  }
}
if {[llength $flush_registers] != 1} {
  error "floorplan: expected one register flush_q, found [llength $flush_registers]"
}
fix_in_row $flush_registers [expr {$middle - 15.0}] [expr {$alarm_row + 4 * $row_height}]
puts [format "floorplan: flush_q fixed at (%.3f %.3f)" [expr {$middle - 15.0}] [expr {$alarm_row + 4 * $row_height}]]

# Each partition's eviction path gets a region for each of its register levels, in the south strip
# at even steps from the partition's evict pins to the eviction merge's region: the return slice's
# registers by the pins, then each path stage. Placed freely, the slices and stages of partitions 0
# to 3 went together between x 440 and 830 um, and the records ran up to 960 um to the merge in one
# cycle (top-29, -80.6 ps on the routed extraction). The levels are found on the netlist: the
# registers and clock gates that the evict data and valid pins reach, then those that each level
# reaches, up to the merge; the credit registers, walked back from the evict credit pin, join the
# level of their step. A register that two partitions' paths reach stays out of all of them.
proc reached_registers {nets} {
  set found {}
  set visited {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach term [$net getITerms] {
      if {![is_data_input $term]} continue
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[is_register $inst]} {
        dict set found [$inst getName] $inst
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
proc driving_registers {nets} {
  set found {}
  set visited {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_register $inst]} {
      dict set found [$inst getName] $inst
    } else {
      foreach input [$inst getITerms] {
        if {[is_data_input $input]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $found
}
proc output_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend nets [$term getNet]
      }
    }
  }
  return $nets
}
proc data_input_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach term [$inst getITerms] {
      if {[is_data_input $term] && [$term getNet] ne "NULL"} {
        lappend nets [$term getNet]
      }
    }
  }
  return $nets
}
proc in_fenced_unit {name} {
  global unit status_name
  return [expr {$name eq $status_name || ([info exists unit($name)] && $unit($name) in {evict control verdict})}]
}
# the eviction status register joins partition 0's last stage, halfway between the first stage
# and the merge that its inputs come from (top-29: -88.2 ps, placed by the dispatch unit at the
# centre, with its OR tree at the merge); the walks stop at it
set status_registers [lmap inst [$block getInsts] {
  expr {[regexp {^evict_empty\$} [$inst getName]] ? $inst : [continue]}
}]
if {[llength $status_registers] != 1} {
  error "floorplan: expected one register evict_empty, found [llength $status_registers]"
}
set status_name [[lindex $status_registers 0] getName]
set evict_levels [dict create]
set evict_seen [dict create]
foreach partition $partitions {
  set index $partition_index([$partition getName])
  set pin_nets {}
  foreach term [$partition getITerms] {
    if {[string match evict_data* [[$term getMTerm] getName]] || [[$term getMTerm] getName] eq "evict_valid"} {
      lappend pin_nets [$term getNet]
    }
  }
  set levels {}
  set taken {}
  set nets $pin_nets
  for {set level 0} {1} {incr level} {
    if {$level == 6} {
      error "floorplan: partition $index's eviction path still reaches new registers after six levels"
    }
    set members {}
    dict for {name inst} [reached_registers $nets] {
      if {[dict exists $taken $name] || [in_fenced_unit $name]} continue
      dict set members $name $inst
      dict set taken $name 1
    }
    if {[dict size $members] == 0} break
    lappend levels $members
    set nets [output_nets [dict values $members]]
  }
  dict set evict_levels $index $levels
  dict for {name inst} $taken {
    dict incr evict_seen $name
  }
}
# shared registers out, then the credits, from the pin back towards the merge, one level for each
# level left; the expected levels are the slice, then two stages for partition 0 and one for
# partitions 1 to 3
set expected_levels {3 2 2 2 1 1 1 1}
set shared [dict keys [dict filter $evict_seen script {name count} {expr {$count > 1}}]]
foreach partition $partitions {
  set index $partition_index([$partition getName])
  set levels {}
  foreach members [dict get $evict_levels $index] {
    foreach name $shared {
      dict unset members $name
    }
    if {[dict size $members]} {
      lappend levels $members
    }
  }
  set nets {}
  foreach term [$partition getITerms] {
    if {[[$term getMTerm] getName] eq "evict_credit"} {
      lappend nets [$term getNet]
    }
  }
  for {set level 0} {$level < [llength $levels]} {incr level} {
    # the fixed reset register at the centre, which every credit register's reset takes, is not one
    set drivers [dict filter [driving_registers $nets] script {name inst} {
      expr {![in_fenced_unit $name] && [$inst getPlacementStatus] ne "FIRM"}
    }]
    if {[dict size $drivers] != 1} {
      error "floorplan: partition $index's evict credit has [dict size $drivers] registers at level $level"
    }
    dict for {name inst} $drivers {
      if {[dict exists $evict_seen $name]} {
        error "floorplan: partition $index's evict credit register $name lies on an eviction path"
      }
    }
    lset levels $level [dict merge [lindex $levels $level] $drivers]
    set nets [data_input_nets [dict values $drivers]]
  }
  puts "floorplan: partition $index's eviction path, levels of [lmap members $levels {dict size $members}] registers"
  if {[llength $levels] != [lindex $expected_levels $index]} {
    foreach members $levels {
      puts "floorplan:   [lrange [lsort [dict keys $members]] 0 5]"
    }
    error "floorplan: partition $index's eviction path has [llength $levels] register levels, expected [lindex $expected_levels $index]"
  }
  foreach members $levels {
    if {[dict size $members] < 127} {
      error "floorplan: partition $index's eviction path has a level of [dict size $members] registers"
    }
  }
  dict set evict_levels $index $levels
}
puts "floorplan: [llength $shared] registers on more than one eviction path stay free: [lsort $shared]"
set levels [dict get $evict_levels 0]
lset levels end [dict merge [lindex $levels end] [dict create $status_name [lindex $status_registers 0]]]
dict set evict_levels 0 $levels


# regions, with the bands of the eviction merge's
proc region_boxes {} {
  set boxes {}
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
  }
  return $boxes
}
set bottom [expr {$core_bottom + $edge_band}]
set top [expr {$row_bottom - [lindex $macro_halo 1] - $slice_band}]
set merge_left [ord::dbu_to_microns [[lindex [[$block findRegion evict] getBoundaries] 0] xMin]]
foreach partition $partitions {
  set index $partition_index([$partition getName])
  set xs [partition_pin_xs $partition evict_*]
  set pin_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set levels [dict get $evict_levels $index]
  set steps [llength $levels]
  for {set level 0} {$level < $steps} {incr level} {
    set name evict_${index}_$level
    set unit_members($name) {}
    dict for {member inst} [lindex $levels $level] {
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      lappend unit_members($name) $inst
    }
    set width [expr {max(4.0, [unit_area $name] / ($top - $bottom) / $fill)}]
    set centre [expr {$pin_x + ($merge_left - $pin_x) * $level / double($steps)}]
    set left [expr {$centre - $width / 2}]
    # a stage that lands on another region moves east of it; a slice on one stays free
    set moved 1
    set skip 0
    while {$moved && !$skip} {
      set moved 0
      foreach box [region_boxes] {
        lassign $box box_left box_right
        if {$left < $box_right + 1.0 && $left + $width > $box_left - 1.0} {
          if {$level == 0} {
            set skip 1
          } else {
            set left [expr {$box_right + 2.0}]
            set moved 1
          }
          break
        }
      }
    }
    if {$skip} {
      puts [format "floorplan: partition %d's return slice, %d registers at x %.1f um, lies on another region and stays free" \
        $index [llength $unit_members($name)] $centre]
      continue
    }
    unit_region $name $left $bottom [expr {$left + $width}] $top
  }
}

# bumps on a 50 um grid, VDD_TRK over each partition's centre, where sign-off draws its current
set bump_pad 16.0
set bump_rows {35.0 85.0 135.0 185.0 235.0}
set bump_columns {}
for {set column 0} {$column < 32} {incr column} {
  lappend bump_columns [expr {35.0 + 50.0 * $column}]
}
# strip bumps
set bumps {}
set index 0
foreach x $bump_columns {
  set strip_net [expr {$index % 2 == 0 ? "VDD" : "VSS"}]
  lappend bumps [list $strip_net $x [lindex $bump_rows 0]] [list $strip_net $x [lindex $bump_rows 4]]
  incr index
}
# partition bumps
foreach partition $partitions {
  set box [$partition getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set centre [expr {($left + $right) / 2}]
  set over {}
  set nearest ""
  foreach x $bump_columns {
    if {$x - $bump_pad / 2 >= $left && $x + $bump_pad / 2 <= $right} {
      lappend over $x
      if {$nearest eq "" || abs($x - $centre) < abs($nearest - $centre)} {
        set nearest $x
      }
    }
  }
  set first [lsearch -real $over $nearest]
  foreach x $over {
    set net [expr {([lsearch -real $over $x] - $first) % 2 == 0 ? "VDD_TRK" : "VSS"}]
    dict lappend partition_bump_columns [$partition getName] [list $net $x]
    foreach y [lrange $bump_rows 1 3] {
      lappend bumps [list $net $x $y]
    }
  }
}
puts "floorplan: [llength $bumps] bumps, [llength [lsearch -all -index 0 $bumps VDD_TRK]] of them VDD_TRK"
# bump list
set stream [open $out_dir/bumps.tsv w]
puts $stream "net\tx_um\ty_um"
foreach bump $bumps {
  puts $stream [join $bump \t]
}
close $stream
