# a pin on every strap
proc pins_on_straps {nets layer} {
  set block [ord::get_db_block]
  foreach name $nets {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set count 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr count
      }
    }
    puts "power: $count pins of $name on $layer"
  }
}

# bridge strap gaps
proc bridge_strap_gaps {name layer max_gap} {
  set net [[ord::get_db_block] findNet $name]
  set swire [lindex [$net getSWires] 0]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set limit [ord::microns_to_dbu $max_gap]
  set rows {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tech_layer} continue
      dict lappend rows "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
    }
  }
  set count 0
  dict for {row pieces} $rows {
    lassign $row bottom top
    set pieces [lsort -integer -index 0 $pieces]
    for {set index 1} {$index < [llength $pieces]} {incr index} {
      set left [lindex $pieces [expr {$index - 1}] 1]
      set right [lindex $pieces $index 0]
      if {$right > $left && $right - $left <= $limit} {
        odb::dbSBox_create $swire $tech_layer $left $bottom $right $top STRIPE
        incr count
      }
    }
  }
  puts "power: $count bridges of $name on $layer"
}
