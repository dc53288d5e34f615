source flow/lib/common.tcl

# pass and fail lines
set failures 0
proc fail {item text} {
  global failures
  puts "check_floorplan: FAIL $item: $text"
  incr failures
}
proc pass {item text} {
  puts "check_floorplan: pass $item: $text"
}

# database under check
load_stage $::env(CHECK_ODB) slow
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}
set core [$block getCoreArea]
set die [$block getDieArea]

# utilization
proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

# judge the utilization at placement, since the tree and repairs add 2.4 points after it (run
# partition-7), and only print a later database's figure
set placed_odb [expr {[info exists ::env(CHECK_PLACED_ODB)] ? $::env(CHECK_PLACED_ODB) :
  [file join [file dirname $::env(CHECK_ODB)] 3_dplace.odb]}]
if {[file normalize $placed_odb] eq [file normalize $::env(CHECK_ODB)]} {
  set placed_utilization [utilization $block]
} else {
  puts "check_floorplan: info utilization: [format %.2f [utilization $block]]% in\
    [file tail $::env(CHECK_ODB)], for information only"
  if {[file exists $placed_odb]} {
    set placed_db [odb::dbDatabase_create]
    odb::read_db $placed_db $placed_odb
    set placed_utilization [utilization [[$placed_db getChip] getBlock]]
    odb::dbDatabase_destroy $placed_db
  } else {
    fail utilization "no placed database $placed_odb"
  }
}
if {[info exists placed_utilization]} {
  set text "[format %.2f $placed_utilization]% placed in [file tail $placed_odb]"
  if {![info exists target_utilization]} {
    puts "check_floorplan: info utilization: $text, no target for $design"
  } elseif {abs($placed_utilization - $target_utilization) > $utilization_tolerance} {
    fail utilization "$text against $target_utilization% +- $utilization_tolerance"
  } else {
    pass utilization "$text, within $target_utilization% +- $utilization_tolerance"
  }
}

# macro keep-outs
lassign $macro_halo halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
      if {$intruders <= 3} {
        fail keepout "[$inst getName] lies within the halo of [$macro getName]"
      }
    }
  }
}
if {!$intruders} {
  pass keepout "no cell within [lindex $macro_halo 0] x [lindex $macro_halo 1] um of [llength $macros] macros"
}

# no row under a macro, since a row's rails would short to the macro's own supply there
set crossing 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] &&
        [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
      incr crossing
      if {$crossing <= 3} {
        fail rows "[$row getName] at y [microns [$box yMin]] um runs under [$macro getName]"
      }
    }
  }
}
if {!$crossing} {
  pass rows "no row of [llength [$block getRows]] runs under a macro"
} elseif {$crossing > 3} {
  fail rows "$crossing row and macro overlaps in all"
}

# pin sides
proc pin_edge {bterm} {
  global die
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box yMax] == [$die yMax]} { return top }
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    return inside
  }
  return unplaced
}

set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted {}
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend wanted $side
      }
    }
  }
  set edge [pin_edge $bterm]
  incr counted
  if {[llength [lsort -unique $wanted]] != 1} {
    fail pins "$name matches [llength [lsort -unique $wanted]] sides of the plan"
    incr misplaced
  } elseif {$edge ne [lindex $wanted 0]} {
    fail pins "$name is on the $edge edge, not the [lindex $wanted 0] one"
    incr misplaced
  }
}
if {!$misplaced} {
  pass pins "$counted signal pins on the planned edges"
}

# macros in facing pairs
if {[info exists facing_pairs]} {
  lassign $facing_pairs master channel_min channel_max
  set row {}
  foreach inst [instances_of_master $master] {
    lappend row [list [[$inst getBBox] xMin] $inst]
  }
  set row [lsort -integer -index 0 $row]
  set errors 0
  if {[llength $row] % 2 || ![llength $row]} {
    fail macros "[llength $row] $master macros do not form pairs"
    incr errors
  }
  set previous_east ""
  for {set index 0} {$index + 1 < [llength $row]} {incr index 2} {
    set west [lindex $row $index 1]
    set east [lindex $row [expr {$index + 1}] 1]
    set channel [ord::dbu_to_microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      fail macros "[$west getName] [$west getOrient] and [$east getName] [$east getOrient] are not an MY and R0 pair"
      incr errors
    }
    if {$channel < $channel_min || $channel > $channel_max} {
      fail macros "channel of [format %.2f $channel] um between [$west getName] and [$east getName]"
      incr errors
    }
    if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} {
      fail macros "[$west getName] and [$east getName] are not in one row"
      incr errors
    }
    set west_edge [expr {$previous_east eq "" ? [$core xMin] : [[$previous_east getBBox] xMax]}]
    if {[[$west getBBox] xMin] != $west_edge} {
      fail macros "[$west getName] is not flush with its west neighbour or the core edge"
      incr errors
    }
    set previous_east $east
  }
  if {$previous_east ne "" && [[$previous_east getBBox] xMax] != [$core xMax]} {
    fail macros "[$previous_east getName] is not flush with the east core edge"
    incr errors
  }
  if {!$errors} {
    pass macros "[expr {[llength $row] / 2}] facing pairs of $master, MY west and R0 east, flush across the core"
  }
}

# macro orientations
if {[info exists macro_orientations]} {
  foreach {master allowed} $macro_orientations {
    foreach inst [instances_of_master $master] {
      if {[$inst getOrient] ni $allowed} {
        fail macros "[$inst getName] is [$inst getOrient], not one of $allowed"
      } else {
        pass macros "[$inst getName] is [$inst getOrient]"
      }
    }
  }
}

# partitions in one row
if {[info exists macro_row]} {
  lassign $macro_row master gap
  set insts [lsort -dictionary -command compare_instance_names [instances_of_master $master]]
  set errors 0
  set previous ""
  foreach inst $insts {
    if {[$inst getOrient] ne "R0"} {
      fail macros "[$inst getName] is [$inst getOrient], not R0"
      incr errors
    }
    if {$previous ne ""} {
      set space [ord::dbu_to_microns [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
      if {abs($space - $gap) > 0.01 || [[$inst getBBox] yMin] != [[$previous getBBox] yMin]} {
        fail macros "[$inst getName] stands [format %.2f $space] um east of [$previous getName], not $gap in one row"
        incr errors
      }
    }
    set previous $inst
  }
  if {!$errors} {
    pass macros "[llength $insts] $master blocks in one row, west to east, $gap um apart"
  }
}

# scan chains
proc next_hop {net {depth 64}} {
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
      return $term
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [next_hop [$out getNet] [expr {$depth - 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# port behind buffers and clamps
proc reaches_port {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [regexp {^(BUF|INV|HB|AND2)} [[[$term getInst] getMaster] getName]]} {
      foreach out [[$term getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[regexp {^DFF} $name]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail scan "$plain_flops flops without scan"
}

set chained 0
foreach chain $scan_chains {
  lassign $chain scan_in scan_out clock
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set seen {}
  while {$net ne "NULL" && [set term [next_hop $net]] ne ""} {
    set inst [$term getInst]
    if {[dict exists $seen [$inst getName]]} break
    dict set seen [$inst getName] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$net eq "NULL" || ![reaches_port $net $scan_out 64]} {
    fail scan "chain $scan_in breaks after $length flops before $scan_out"
  } elseif {$length == 0} {
    fail scan "chain $scan_in -> $scan_out holds no flop"
  } else {
    pass scan "chain $scan_in -> $scan_out through $length flops"
    incr chained $length
  }
}

# pin behind port buffers
proc reaches_pin {net pin depth} {
  if {[$pin getNet] eq $net} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]} {
      foreach out [[$term getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_pin [$out getNet] $pin [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

foreach passage $scan_passages {
  lassign $passage scan_in block_pin block_out scan_out
  set in_net [[$block findBTerm $scan_in] getNet]
  lassign [split $block_pin /] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![reaches_pin $in_net [$inst findITerm $pin_name] 64] ||
      ![reaches_port [[$inst findITerm [lindex [split $block_out /] 1]] getNet] $scan_out 64]} {
    fail scan "$scan_in does not pass through $inst_name to $scan_out"
  } else {
    pass scan "$scan_in passes through $inst_name to $scan_out"
  }
}

if {$chained != $scan_flops} {
  fail scan "chains hold $chained of $scan_flops scan flops"
} else {
  pass scan "every one of $scan_flops flops is on a chain"
}

# routing layers
set limits_file signoff/$design.limits.toml
set limits [read [open $limits_file]]
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
  fail layers "no routing table in $limits_file"
} else {
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
  if {$max_routing_layer ne $top_layer} {
    fail layers "the flow routes signals up to $max_routing_layer, the specification's top layer is $top_layer"
  } else {
    pass layers "signal routing M1 to $max_routing_layer"
  }
  set high 0
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
        if {$level > $limit} {
          fail layers "pin [$bterm getName] on [[$box getTechLayer] getName]"
          incr high
        }
      }
    }
  }

  set supply_layers {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            dict set supply_layers [[$box getTechLayer] getName] 1
          }
        }
      }
    } elseif {[$net getWire] ne "NULL"} {
      # read each point of a routed wire on its own layer, since Tcl sees only the encoded path
      set decoder [odb::dbWireDecoder]
      $decoder begin [$net getWire]
      while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
            && [[$decoder getLayer] getRoutingLevel] > $top_level} {
          fail layers "net [$net getName] is routed on [[$decoder getLayer] getName]"
          incr high
          break
        }
      }
    }
  }

  foreach layer [dict keys $supply_layers] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $supply_level} {
      fail layers "supply wires on $layer above $top_supply_layer"
      incr high
    }
  }
  foreach layer $supply_grid_layers {
    if {![dict exists $supply_layers $layer]} {
      fail layers "the power grid has no wire on $layer"
      incr high
    }
  }
  if {!$high} {
    pass layers "power grid on [lsort [dict keys $supply_layers]], nothing above $top_supply_layer"
  }
}

puts "check_floorplan: done, $failures failures"
exit [expr {$failures > 0}]
