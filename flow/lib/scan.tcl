# scan flops, SI left open
proc scan_replace_flops {scan_enable} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set connections {}
    foreach term {D CLK QN} {
      lappend connections $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {term net} $connections {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $term] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
  }

  # clock gates open during shift; synthesis tied their SE low
  set tie_nets {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set term [$inst findITerm SE]
    set net [$term getNet]
    if {$net eq "NULL" || [tie_driven $net]} {
      if {$net ne "NULL"} {
        lappend tie_nets $net
        $term disconnect
      }
      $term connect $enable_net
    }
  }
  remove_unloaded_ties [lsort -unique $tie_nets]
  puts "scan: [llength $flops] flops replaced"
  return [llength $flops]
}

proc tie_driven {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc remove_unloaded_ties {nets} {
  foreach net $nets {
    set loads 0
    set drivers {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lappend drivers [$term getInst]
      } else {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if {$loads > 0} continue
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# clock port of a register
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL"} {incr depth} {
    if {$depth == 16} {
      error "scan: the clock of [$inst getName] passes more than 16 gates and buffers"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "scan: port $name is not placed"
}

# snake order along the long side
proc order_by_location {insts start} {
  set core [[ord::get_db_block] getCoreArea]
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  set along_x [expr {$width >= $height}]
  set span [expr {$along_x ? $height : $width}]
  set low [expr {$along_x ? [$core yMin] : [$core xMin]}]
  set pitch [expr {2.0 * sqrt(double($width) * $height / max(1, [llength $insts]))}]
  set bands [expr {max(2, 2 * int(ceil($span / $pitch / 2.0)))}]
  set band_size [expr {double($span) / $bands}]
  lassign $start start_x start_y
  set start_cross [expr {$along_x ? $start_y : $start_x}]
  set start_along [expr {$along_x ? $start_x : $start_y}]
  set from_high [expr {$start_cross > $low + $span / 2}]
  set mid_along [expr {$along_x ? [$core xMin] + $width / 2 : [$core yMin] + $height / 2}]
  set first_descending [expr {$start_along > $mid_along}]

  set keyed {}
  foreach inst $insts {
    lassign [instance_centre $inst] x y
    set cross [expr {$along_x ? $y : $x}]
    set along [expr {$along_x ? $x : $y}]
    set band [expr {min($bands - 1, int(($cross - $low) / $band_size))}]
    if {$from_high} {
      set band [expr {$bands - 1 - $band}]
    }
    set descending [expr {($band % 2 == 0) == $first_descending}]
    set key [expr {$descending ? -$along : $along}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# one chain for each clock
proc scan_stitch {chains {avoid_last {}}} {
  set block [ord::get_db_block]
  array set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend by_clock([clock_root $inst]) $inst
  }
  set report {}
  foreach chain $chains {
    lassign $chain scan_in scan_out clock
    if {![info exists by_clock($clock)]} {
      error "scan: no flops on clock $clock"
    }
    set ordered [order_by_location $by_clock($clock) [port_location $scan_in]]
    unset by_clock($clock)

    # no chain ends on a synchronizer
    for {set tries 0} {$tries < [llength $ordered] && [matches_any [[lindex $ordered end] getName] $avoid_last]} {incr tries} {
      set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
    }
    if {[matches_any [[lindex $ordered end] getName] $avoid_last]} {
      error "scan: chain $scan_in -> $scan_out ends on [[lindex $ordered end] getName] after $tries moves"
    }

    set previous [[$block findBTerm $scan_in] getNet]
    foreach inst $ordered {
      set term [$inst findITerm SI]
      if {[$term getNet] ne "NULL"} {
        $term disconnect
      }
      $term connect $previous
      set previous [output_net $inst]
    }
    set out_term [$block findBTerm $scan_out]
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    if {$old_net ne "NULL"} {
      remove_unloaded_ties [list $old_net]
    }
    lappend report [list $scan_in $scan_out $clock [llength $ordered]]
    puts "scan: chain $scan_in -> $scan_out on $clock, [llength $ordered] flops"
  }
  foreach clock [array names by_clock] {
    error "scan: [llength $by_clock($clock)] flops on clock '$clock' belong to no chain"
  }
  return $report
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# an unloaded QN gets its own net
proc output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $term connect $net
  }
  return $net
}

proc write_chain_report {file chains} {
  set channel [open $file w]
  foreach chain $chains {
    puts $channel [join $chain " "]
  }
  close $channel
}
