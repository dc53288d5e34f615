# the repair treats the clock network up to a port budget's reference pin as data path and swaps
# its buffers to SLVT (132 ps between strips on top-11), so clock drivers are held while it runs.
# Clock gates are only watched, since the repair must buffer their enables (RSZ-3006).
proc hold_clock_network {} {
  set ::held_clock_cells {}
  set ::watched_clock_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set drives_clock 0
    set clock_inputs_only 1
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$term isOutputSignal]} {
        if {[$net getSigType] eq "CLOCK"} {
          set drives_clock 1
        }
      } elseif {[$term isInputSignal] && [$net getSigType] ne "CLOCK"} {
        set clock_inputs_only 0
      }
    }
    if {!$drives_clock} continue
    if {$clock_inputs_only} {
      $inst setDoNotTouch 1
      dict set ::held_clock_cells [$inst getName] [[$inst getMaster] getName]
    } else {
      dict set ::watched_clock_cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  puts "repair: [dict size $::held_clock_cells] clock network cells held,\
    [dict size $::watched_clock_cells] clock gates watched"
}

# release after a repair
proc release_clock_network {} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name master} $::held_clock_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    $inst setDoNotTouch 0
    if {[[$inst getMaster] getName] ne $master} {
      incr changed
    }
  }
  if {$changed > 0} {
    error "repair: $changed held clock network cells changed master"
  }
  set restored 0
  dict for {name master} $::watched_clock_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  puts "repair: clock network cells released, none changed; $restored clock gates given their own master back"
}
