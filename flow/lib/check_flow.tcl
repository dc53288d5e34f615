source flow/lib/common.tcl

set failures 0
proc fail {item text} {
  global failures
  puts "check: FAIL $item: $text"
  incr failures
}
proc pass {item text} {
  puts "check: pass $item: $text"
}

# database under check
load_stage $::env(CHECK_ODB) slow
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

# every name matches, every endpoint timed
set sdc $::env(CHECK_SDC)
utl::teeStringBegin
set read_failed [catch {read_sdc $sdc} read_error]
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-[0-9]+\].*$} $messages]
if {$read_failed} {
  fail sdc "$sdc does not read: $read_error"
} elseif {[llength $warnings]} {
  fail sdc "$sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
} else {
  pass sdc "$sdc reads without warnings"
}

# OpenSTA passes no clock through an ICG whose SE is held at 1 (shift mode, timed at sign-off) or
# that case analysis holds closed, so their registers are untimed here. A scan flop with SE at 1
# has no D endpoint.
proc collect_held_gates {} {
  global held_registers
  set held_registers {}
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set test_enable [sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "lib_pin_name == SE"]]
    set enable [sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]]
    if {$test_enable ne "1" && !($test_enable eq "0" && $enable eq "0")} continue
    set gated [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    foreach term [$gated getITerms] {
      dict set held_registers [[$term getInst] getName] 1
    }
  }
}

proc behind_held_gate {inst} {
  global held_registers
  return [dict exists $held_registers [$inst getName]]
}

proc excused_by_held_gates {pin_name shift_mode} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    return 0
  }
  if {![$pin is_top_level_port]} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set held_scan [expr {[sta::pin_sim_logic_value [sta::find_pin [get_full_name [$pin instance]]/SE]] eq "1"}]
      if {$shift_mode && [file tail $pin_name] eq "D" && $held_scan} {
        return 1
      }
      if {[behind_held_gate $inst]} {
        return 1
      }
    }
  }
  set sources [get_fanin -to $pin -startpoints_only -flat]
  if {![llength $sources]} {
    return 0
  }
  foreach source $sources {
    if {[$source is_top_level_port]} {
      return 0
    }
    if {![behind_held_gate [sta::sta_to_db_inst [$source instance]]]} {
      return 0
    }
  }
  return 1
}

# unconstrained endpoints
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
set shift_mode [expr {[llength $scan_enables] && [sta::pin_sim_logic_value [lindex $scan_enables 0]] eq "1"}]
collect_held_gates
sta::redirect_string_begin
check_setup -verbose
set setup_text [string trim [sta::redirect_string_end]]
set gated 0
set other {}
set section ""
foreach line [split $setup_text \n] {
  if {[regexp {^Warning: There (?:are|is) [0-9]+ unconstrained endpoint} $line]} {
    set section unconstrained
  } elseif {[string match Warning* $line]} {
    set section other
    lappend other $line
  } elseif {$section eq "unconstrained" && [excused_by_held_gates [string trim $line] $shift_mode]} {
    incr gated
  } elseif {$section eq "unconstrained"} {
    lappend other "unconstrained endpoint [string trim $line]"
  } elseif {[string trim $line] ne ""} {
    lappend other $line
  }
}
if {$read_failed} {
  fail constrained "not judged, the constraints did not read"
} elseif {[llength $other]} {
  fail constrained "check_setup: [llength $other] items, first: [lindex $other 0]"
  puts [join [lrange $other 0 30] \n]
} else {
  pass constrained "check_setup is clean in $sdc[expr {$gated ? ", less $gated endpoints behind clock gates that the mode holds" : ""}]"
}

if {![info exists ::env(CHECK_LAYOUT)]} {
  exit [expr {$failures > 0}]
}

# macro placement
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set failures_before $failures
if {![llength $macros]} {
  fail macros "no macro in the layout"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if {$x % $grid || $y % $grid} {
    fail macros "$name at ($x $y) is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {$failures == $failures_before} {
  pass macros "[llength $macros] macros fixed, on grid, inside the core, apart"
}

# supply connections
set open_pins 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 5} {
        fail supply "[$inst getName]/[[$term getMTerm] getName] is on no net"
      }
    }
  }
}
foreach net $supply_nets {
  if {[$block findNet $net] eq "NULL"} {
    fail supply "net $net is missing"
  } elseif {[catch {check_power_grid -net $net} grid_error]} {
    fail supply "check_power_grid -net $net: $grid_error"
  } else {
    pass supply "$net: every supply pin reaches the grid"
  }
}

exit [expr {$failures > 0}]
