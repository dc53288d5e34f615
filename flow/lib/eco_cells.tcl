# masters of another threshold voltage have the same footprint and pins, so a swapped cell keeps its
# place and wires
proc footprint {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} base
  return $base
}

proc unchanged {before inst} {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    return 0
  }
  lassign [dict get $before $name] master location
  return [expr {[footprint $master] eq [footprint [[$inst getMaster] getName]] && $location eq [$inst getLocation]}]
}

# changed cells keep a free site on either side while placed, since the router found no access
# point beside a new hold buffer (DRT-1231)
proc place_changed_cells {before} {
  set block [ord::get_db_block]
  set held {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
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

# the nets of cells next to a changed cell are routed again too, since the router can find no
# access point on an untouched pin beside it (DRT-1231)
proc add_neighbour_nets {changed_nets before} {
  set block [ord::get_db_block]
  set reach_y 0
  set reach_x 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {[unchanged $before $inst]} continue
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

proc point_under_macro {x y} {
  set halo [ord::microns_to_dbu 1.0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}

# worst slew at the loads
proc worst_load_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  return $worst
}

# clock nets over the slew limit on extracted parasitics get a second driver, a copy of a buffer
# or a new buffer for another driver, towards the far half of the loads. Returns the rewired nets.
# with gate_copies, a clock gate's net is split by a copy of the gate, since a buffer behind the
# gate loads it and delays both halves (top-22e: 92 ps through an ICGx1, its registers 100 ps late)
# with signals, the same is done for signal nets behind a buffer or inverter, by a copy of it, for
# scan enables that the last repair leaves over the limit on the extraction (top-22e: 383 ps at 82
# return-queue registers, 40 ps at their driver)
# drivers whose names match a pattern in skip are left as they are.
proc split_slow_clock_nets {limit {gate_copies 0} {signals 0} {skip {}}} {
  set block [ord::get_db_block]
  set rewired {}
  set index 0
  set serial 0
  set prefix [expr {$signals ? "slew" : "clk"}]
  set what [expr {$signals ? "signal" : "clock"}]
  # judge every net first
  set slow {}
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {[sta::is_clock $pin] == $signals} continue
    set driver [sta::sta_to_db_pin $pin]
    set net [$driver getNet]
    set sta_net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL" || $sta_net eq ""} continue
    set skipped 0
    foreach pattern $skip {
      set skipped [expr {$skipped || [string match $pattern [[$driver getInst] getName]]}]
    }
    if {$skipped} continue
    # a signal net is split only behind a buffer or inverter, and not at a block's pins
    if {$signals && ([$net getSigType] ne "SIGNAL" ||
        ![string match {[BI][UN][FV]*} [[[$driver getInst] getMaster] getName]])} continue
    set loads {}
    set worst 0.0
    set block_loads 0
    foreach load_pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
      set load [sta::sta_to_db_pin $load_pin]
      lappend loads $load
      incr block_loads [[[$load getInst] getMaster] isBlock]
      set worst [expr {max($worst, [get_property $load_pin slew_max])}]
    }
    if {$signals && $block_loads} continue
    if {$worst > $limit && [llength $loads] >= 2} {
      lappend slow [list $driver $net $loads $worst $pin]
    }
  }

  foreach candidate $slow {
    lassign $candidate driver net loads worst driver_pin
    # loads split along the wider axis
    set xs {}
    set ys {}
    foreach term $loads {
      set box [$term getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set items {}
    foreach term $loads x $xs y $ys {
      lappend items [list [expr {$axis == 0 ? $x : $y}] $x $y $term]
    }
    set items [lsort -integer -index 0 $items]
    set half [expr {[llength $items] / 2}]
    set driver_box [[$driver getInst] getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set best {}
    set best_distance -1
    foreach part [list [lrange $items 0 [expr {$half - 1}]] [lrange $items $half end]] {
      set sum_x 0.0
      set sum_y 0.0
      foreach item $part {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
      }
      set x [expr {round($sum_x / [llength $part])}]
      set y [expr {round($sum_y / [llength $part])}]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $best_distance} {
        set best [list $part $x $y]
        set best_distance $distance
      }
    }
    lassign $best part x y

    set inst [$driver getInst]
    set input [$inst findITerm A]
    for {set tries 0} {[$block findInst ${prefix}buf_slew_$serial] ne "NULL" || [$block findNet ${prefix}net_slew_$serial] ne "NULL"} {incr tries} {
      if {$tries == 10000} {
        error "eco: no free name for a $what net's second driver after ${prefix}buf_slew_$serial"
      }
      incr serial
    }
    set name ${prefix}buf_slew_$serial
    set output [odb::dbNet_create $block ${prefix}net_slew_$serial]
    $output setSigType [expr {$signals ? "SIGNAL" : "CLOCK"}]
    incr index
    set master_name [[$inst getMaster] getName]
    set copy_driver [expr {[string match BUF* $master_name] || ($signals && [string match INV* $master_name])}]
    if {$copy_driver && $input ne "NULL"} {
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      [$copy findITerm A] connect [$input getNet]
      dict set rewired [[$input getNet] getName] [$input getNet]
      set kind "a copy of [[$inst getMaster] getName]"
    } elseif {!$signals && $gate_copies && [string match ICG* [[$inst getMaster] getName]]} {
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        if {[[$term getNet] getSigType] in {POWER GROUND}} continue
        [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
        dict set rewired [[$term getNet] getName] [$term getNet]
      }
      set kind "a copy of [[$inst getMaster] getName]"
    } else {
      set copy [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
      [$copy findITerm A] connect $net
      set kind "a BUFx12 behind it"
    }
    [$copy findITerm [expr {[$copy findITerm Y] ne "NULL" ? "Y" : "GCLK"}]] connect $output
    foreach item $part {
      set term [lindex $item 3]
      $term disconnect
      $term connect $output
    }
    dict set rewired [$net getName] $net

    # the new driver goes to the point on the line to the far loads with the least slew on
    # estimates, off the macros, since the legalizer moves a copy off a macro
    set pins [list [get_pins $name/[expr {[$copy findITerm A] ne "NULL" ? "A" : "CLK"}]] \
      [get_pins $name/[expr {[$copy findITerm Y] ne "NULL" ? "Y" : "GCLK"}]] $driver_pin]
    set trials {}
    # a gate's copy stays within half the way, near its enable's driver. A signal net's copy tries
    # three places, since each trial estimates the whole block (35 s a net on the top)
    set fractions [expr {[$copy findITerm A] ne "NULL" ? {0.0 0.25 0.5 0.75 1.0} : {0.0 0.25 0.5}}]
    if {$signals} {
      set fractions {0.0 0.5 1.0}
    }
    foreach fraction $fractions {
      set copy_x [expr {round($driver_x + $fraction * ($x - $driver_x))}]
      set copy_y [expr {round($driver_y + $fraction * ($y - $driver_y))}]
      if {$fraction > 0 && [point_under_macro $copy_x $copy_y]} continue
      $copy setLocation [expr {$copy_x - [[$copy getMaster] getWidth] / 2}] \
        [expr {$copy_y - [[$copy getMaster] getHeight] / 2}]
      $copy setPlacementStatus PLACED
      estimate_parasitics -placement
      lappend trials [list $fraction [worst_load_slew $pins] $copy_x $copy_y]
    }

    # estimates read the long wire low (80 ps extracted, 35 estimated), so of the places within 5 ps
    # of the best, the one nearest the loads wins
    set least [tcl::mathfunc::min {*}[lmap trial $trials {lindex $trial 1}]]
    foreach trial $trials {
      if {[lindex $trial 1] <= $least + 5.0} {
        lassign $trial fraction estimate copy_x copy_y
      }
    }
    $copy setLocation [expr {$copy_x - [[$copy getMaster] getWidth] / 2}] \
      [expr {$copy_y - [[$copy getMaster] getHeight] / 2}]
    $copy setPlacementStatus PLACED
    puts [format "eco: %s net %s, %.1f ps at %d loads: %s drives %d of them, placed %.2f of the way to them (%.1f ps estimated)" \
      $what [$net getName] $worst [llength $loads] $kind [llength $part] $fraction $estimate]
  }
  # a rerouted net keeps no non-default rule, since the global router dropped the double spacing
  # (GRT-0273) and detailed routing then did not converge
  dict for {name net} $rewired {
    if {[$net getNonDefaultRule] ne "NULL"} {
      puts "eco: $name is routed again without its rule [[$net getNonDefaultRule] getName]"
      $net setNonDefaultRule NULL
    }
  }
  puts "eco: $index $what nets split at [format %.1f $limit] ps"
  return $rewired
}

proc split_slow_signal_nets {limit} {
  return [split_slow_clock_nets $limit 0 1]
}

# scan inputs that hold repair leaves under the margin get a chain of hold buffers of their own in
# front of the pin, counted at the given delay of one buffer at the fast corner, as long as the
# pin's setup slack covers the chain at the slow corner's delay. Returns the rewired nets.
proc pad_scan_hold {margin reserve master fast_delay slow_delay} {
  set block [ord::get_db_block]
  set rewired {}
  set serial 0
  set buffers 0
  # the endpoints are taken before any other timing query, which leaves the paths stale
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    lappend endpoints [get_property $path endpoint]
  }
  set short {}
  foreach pin $endpoints {
    if {[get_property $pin lib_pin_name] ne "SI"} continue
    lappend short [list $pin [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  foreach item $short {
    lassign $item pin hold setup
    set count [expr {int(ceil(($margin - $hold) / $fast_delay))}]
    if {$setup - $count * $slow_delay < $reserve} {
      puts [format "eco: scan input %s, hold %.1f ps, left with %.1f ps of setup slack" [get_full_name $pin] $hold $setup]
      continue
    }
    set term [sta::sta_to_db_pin $pin]
    set net [$term getNet]
    dict set rewired [$net getName] $net
    lassign [[$term getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      while {[$block findInst holdscan_$serial] ne "NULL" || [$block findNet holdscan_net_$serial] ne "NULL"} {
        incr serial
      }
      set buffer [odb::dbInst_create $block $master holdscan_$serial]
      set output [odb::dbNet_create $block holdscan_net_$serial]
      $term disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $term connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $output
      incr buffers
    }
    puts [format "eco: scan input %s, hold %.1f ps, setup %.1f ps, hold buffers %d of %s" [get_full_name $pin] $hold $setup \
      $count [$master getName]]
  }
  puts "eco: $buffers hold buffers at scan inputs"
  return $rewired
}

# the router can stop on an untouched pin without access point (DRT-1231), so the nets within 2 um
# come out and it runs again, up to five times, then once from the guides, and then the stage fails
proc eco_detailed_route {drc_report log_file} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 2.0]
  for {set try 1} {$try <= 5} {incr try} {
    if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
      return
    }
    set channel [open $log_file]
    set text [read $channel]
    close $channel
    set found [regexp -all -inline -line {DRT-1231\] Pin (.+)/([^/ ]+) does not have access point} $text]
    if {[llength $found] == 0} {
      error "eco: detailed routing stopped, not on a pin access: $message"
    }
    # every instance named in the log, since parallel workers each stop on their own pin
    set inst_names {}
    foreach {line inst_name pin_name} $found {
      if {$inst_name ni $inst_names} {
        lappend inst_names $inst_name
      }
    }
    set nets {}
    foreach inst_name $inst_names {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: detailed routing stopped on a pin of $inst_name, which the database does not hold"
      }
      set box [$inst getBBox]
      foreach other [$block getInsts] {
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach ||
            [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} continue
        foreach term [$other getITerms] {
          set net [$term getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: no access point on pins of [join $inst_names {, }] (try $try); the wires of [dict size $nets] nets within 2 um come out"
  }
  puts "eco: detailed routing still stops; every signal net is routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    error "eco: detailed routing stopped on all six tries, the last with every signal net routed again: $message"
  }
}

# faster hold cells on setup paths
proc trim_hold_buffers {setup_margin hold_margin} {
  set candidates {}
  foreach size {1 2 3 4} {
    foreach flavour {SL L R} {
      set cell [get_lib_cells -quiet */HB${size}xp67_ASAP7_75t_$flavour]
      if {$cell ne ""} {
        lappend candidates [get_name [lindex $cell 0]]
      }
    }
  }

  # read paths first, since a slack query frees them
  set block [ord::get_db_block]
  set buffers {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $setup_margin] {
    set endpoint [get_property $path endpoint]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0} continue
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL" || [$term getIoType] ne "OUTPUT"} continue
      set inst [$term getInst]
      if {[string match HB* [[$inst getMaster] getName]] && ![dict exists $buffers [$inst getName]]} {
        dict set buffers [$inst getName] $endpoint
      }
    }
  }

  set changed {}
  dict for {name endpoint} $buffers {
    set inst [get_cells $name]
    set original [get_property $inst ref_name]
    set output [get_pins $name/Y]
    set best $original
    set best_setup [get_property $endpoint slack_max]
    foreach cell $candidates {
      if {$cell eq $original} continue
      replace_cell $inst $cell
      set setup [get_property $endpoint slack_max]
      set hold [get_property $output slack_min]
      if {$hold >= $hold_margin && $setup > $best_setup} {
        set best $cell
        set best_setup $setup
      }
    }
    replace_cell $inst $best
    if {$best ne $original} {
      lappend changed $name
      puts [format "eco: hold buffer %s %s -> %s, setup %.1f ps at %s, hold %.1f ps" $name $original $best \
        $best_setup [get_full_name $endpoint] [get_property $output slack_min]]
    }
  }
  puts "eco: [llength $changed] of [dict size $buffers] hold cells on paths within [format %.1f $setup_margin] ps of setup made faster"
  return $changed
}
