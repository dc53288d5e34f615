proc read_rows {path} {
  set stream [open $path]
  gets $stream
  set rows {}
  while {[gets $stream line] >= 0} {
    if {$line ne ""} {
      lappend rows [split $line "\t"]
    }
  }
  close $stream
  return $rows
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set volts [expr {[info exists ::env(SUPPLY_V)] ? $::env(SUPPLY_V) : 0.7}]
set nets $::env(NETS)
set lumped [expr {[info exists ::env(LUMPED)] && $::env(LUMPED)}]
file mkdir $::env(OUT)

# sign-off's sheet and via resistances
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# supply voltages
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $volts
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# strips' measured power shared by cell area
set scene [sta::cmd_scene]
if {[info exists ::env(STRIP_MW)] && $::env(STRIP_MW) > 0} {
  set cells {}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        set signal 1
        break
      }
    }
    if {$signal} {
      lappend cells $inst
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  # a floorplan holds only the fixed registers, which would draw it all
  if {[llength $cells] < 1000} {
    puts "estimate: only [llength $cells] cells placed, so the strips draw nothing"
  } else {
    foreach inst $cells {
      set master [$inst getMaster]
      psm::set_inst_power $inst $scene [expr {$::env(STRIP_MW) / 1e3 * [$master getWidth] * [$master getHeight] / $area}]
    }
    puts [format "estimate: %d cells, %.2f mW in all" [llength $cells] $::env(STRIP_MW)]
  }
}

# partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
set partition_watts [expr {$::env(PARTITION_MW) / 1e3}]
if {$lumped} {
  foreach inst $partitions {
    psm::set_inst_power $inst $scene $partition_watts
  }
  puts "estimate: [llength $partitions] partitions at [expr {$partition_watts * 1e3}] mW, drawn at their pins"
} else {
  # draw each partition's current at the vias under its M6 pins, as its own analysis draws it, with
  # the loads' masters read from a LEF so that the timer knows them too
  set lef $::env(OUT)/loads.lef
  set stream [open $lef w]
  puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach {net_name use} {VDD_TRK POWER VSS GROUND} {
    puts $stream "MACRO load_$net_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.1 BY 0.1 ;"
    puts $stream "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    puts $stream "        RECT 0 0 0.1 0.1 ;\n    END\n  END $net_name\nEND load_$net_name"
  }
  puts $stream "END LIBRARY"
  close $stream
  read_lef -library $lef

  set side [um 0.1]
  foreach net_name {VDD_TRK VSS} {
    set load_master($net_name) [[ord::get_db] findMaster load_$net_name]
  }
  set pin_rows [read_rows $::env(PIN_CURRENTS)]
  set partition_amps 0.0
  foreach row $pin_rows {
    if {[lindex $row 0] eq "VDD_TRK"} {
      set partition_amps [expr {$partition_amps + [lindex $row 3]}]
    }
  }

  set scale [expr {$partition_watts / $volts / $partition_amps}]
  set count 0
  foreach inst $partitions {
    if {[$inst getOrient] ne "R0"} {
      error "estimate: [$inst getName] is not in R0"
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach net_name {VDD_TRK VSS} {
      set iterm [$inst findITerm $net_name]
      set net [$iterm getNet]
      set wire [odb::dbSWire_create $net ROUTED]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          odb::dbSBox_create $wire [$geometry getTechLayer] [expr {$origin_x + [$geometry xMin]}] \
            [expr {$origin_y + [$geometry yMin]}] [expr {$origin_x + [$geometry xMax]}] \
            [expr {$origin_y + [$geometry yMax]}] STRIPE
        }
      }
      $iterm disconnect
    }
    foreach row $pin_rows {
      lassign $row net_name x y amps
      set load [odb::dbInst_create $block $load_master($net_name) "estimate_load_$count"]
      $load setLocation [expr {$origin_x + [um $x] - $side / 2}] [expr {$origin_y + [um $y] - $side / 2}]
      $load setPlacementStatus FIRM
      [$load findITerm $net_name] connect [$block findNet $net_name]
      psm::set_inst_power $load $scene [expr {$amps * $scale * $volts}]
      incr count
    }
  }
  puts [format "estimate: %d partitions at %.2f mW, drawn at %d vias under their pins" [llength $partitions] \
    [expr {$partition_watts * 1e3}] $count]
}

# sources as sign-off makes them, a square as wide as the strap under each point
set sources {}
if {[info exists ::env(SOURCES)] && $::env(SOURCES) ne ""} {
  set sources [read_rows $::env(SOURCES)]
}
foreach net_name $nets {
  set net [$block findNet $net_name]
  set points {}
  foreach row $sources {
    if {[lindex $row 0] eq $net_name} {
      lappend points [lrange $row 1 3]
    }
  }
  if {$points eq ""} {
    puts "estimate: $net_name fed over its block pins"
    continue
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net estimate_source]
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach point $points {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    set x [um $x]
    set y [um $y]
    set under {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] <= $x && $x <= [$box xMax] &&
            [$box yMin] <= $y && $y <= [$box yMax]} {
          set under $box
          break
        }
      }
      if {$under ne ""} break
    }
    if {$under eq ""} {
      error "estimate: the source $net_name $point lies on no wire of the net"
    }
    set width [expr {min([$under getDX], [$under getDY])}]
    set left [expr {min(max($x - $width / 2, [$under xMin]), [$under xMax] - $width)}]
    set bottom [expr {min(max($y - $width / 2, [$under yMin]), [$under yMax] - $width)}]
    odb::dbBox_create $bpin $layer $left $bottom [expr {$left + $width}] [expr {$bottom + $width}]
  }
  $bpin setPlacementStatus FIRM
  puts "estimate: $net_name fed at [llength $points] points"
}

# analysis, an estimate and not sign-off
foreach net_name $nets {
  analyze_power_grid -net $net_name -voltage_file $::env(OUT)/$net_name.voltage.csv
}
