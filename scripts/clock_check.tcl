source flow/lib/common.tcl

# mode, corner and result lines
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set label "$mode $corner"
set report $::env(CLOCK_REPORT)
set failures 0
proc fail {text} {
  global label failures
  puts "clock_check: $label: FAIL $text"
  incr failures
}

# clock pins are held to 60 ps of slew at the typical corner, the sign-off limit for ASAP7, and to
# the Liberty and SDC limits at every corner
set slew_limits {typical 60}
if {[info exists ::env(CLOCK_SLEW_LIMITS)]} {
  foreach item $::env(CLOCK_SLEW_LIMITS) {
    lassign [split $item =] limit_corner limit
    dict set slew_limits $limit_corner $limit
  }
}

# database, constraints and parasitics
set sdc [lsearch -inline $sdc_files */$mode.sdc]
foreach file [concat $::env(CLOCK_ODB) $sdc [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : {}}]] {
  if {$file eq "" || ![file readable $file]} {
    puts "clock_check: $label: FAIL missing input '$file'"
    exit 1
  }
}
load_stage $::env(CLOCK_ODB) $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set_kit_rc
  # clock wires as the tree assumed
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock_check: $label: parasitics estimated from placement"
}

proc is_macro {pin} {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  return [expr {$master ne "NULL" && [$master isBlock]}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# insertion delay and skew
set channel [open $report w]
set reached 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[lsearch -exact [get_property $pin clocks] $clock] < 0} continue
    set latency [get_property $pin arrival_max_rise]
    if {![string is double -strict $latency] || abs($latency) > 1e6} continue
    incr reached
    if {[is_macro $pin]} {
      lappend macros $latency
    } else {
      lappend registers $latency
    }
    puts $channel [format "latency %s %s %.1f" $name [get_full_name $pin] $latency]
  }
  if {[llength $registers] == 0 && [llength $macros] == 0} {
    puts "clock_check: $label: $name reaches no register in this mode"
    continue
  }
  set line "clock_check: $label: $name"
  if {[llength $registers] > 0} {
    lassign [summary $registers] low mean high
    append line [format ", %d registers latency min %.1f mean %.1f max %.1f skew %.1f" \
      [llength $registers] $low $mean $high [expr {$high - $low}]]
  }
  if {[llength $macros] > 0} {
    lassign [summary $macros] low mean high
    append line [format ", %d macros latency min %.1f mean %.1f max %.1f" [llength $macros] $low $mean $high]
  }
  puts $line
}

# OpenSTA passes no clock through a clock gate whose enable the mode holds at 1, so shift mode
# reaches only the ungated registers
set sinks [llength [all_registers -clock_pins]]
if {$reached < $sinks} {
  puts "clock_check: $label: [expr {$sinks - $reached}] of $sinks register and macro clock pins reached by no clock"
}

# clock network slew
set tree_pins 0
set worst_slew 0.0
set worst_pin ""
set over {}
set limit [expr {[dict exists $slew_limits $corner] ? [dict get $slew_limits $corner] : ""}]
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  incr tree_pins
  set slew [get_property $pin slew_max]
  puts $channel [format "slew %s %.1f" [get_full_name $pin] $slew]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$limit ne "" && $slew > $limit} {
    lappend over [list $slew [get_full_name $pin]]
  }
}
if {$tree_pins == 0} {
  fail "no clock network"
}
puts [format "clock_check: %s: %d clock network pins, worst slew %.1f at %s%s" $label $tree_pins $worst_slew $worst_pin \
  [expr {$limit eq "" ? "" : ", limit $limit"}]]
if {[llength $over] > 0} {
  set over [lsort -real -decreasing -index 0 $over]
  lassign [lindex $over 0] slew name
  fail [format "slew %.1f at %s over the limit of %s (%d pins over)" $slew $name $limit [llength $over]]
}

# Liberty and SDC slew limits
sta::redirect_string_begin
report_check_types -max_slew -violators
set violations [sta::redirect_string_end]
set liberty_over 0
foreach line [split $violations \n] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [sta::is_clock $pin]} {
    incr liberty_over
    puts $channel "slew limit violated $line"
  }
}
if {$liberty_over > 0} {
  fail "$liberty_over clock network pins over the slew limits of the Liberty or constraints"
}
close $channel

if {$failures > 0} {
  exit 1
}
puts "clock_check: $label: pass"
