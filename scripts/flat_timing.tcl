source flow/lib/kit.tcl
suppress_msg 1212

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "$mode $corner"
array set corner_files {slow SS typical TT fast FF}
set sdc constraints/conntrack_top/$mode.sdc
set partition_spefs $::env(FLAT_PARTITION_SPEF)
set report $::env(FLAT_REPORT)

proc fail {text} {
  global label
  puts "flat_timing: $label: FAIL $text"
  exit 1
}

# inputs
foreach file [concat $sdc $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_TOP_SPEF) \
  $::env(FLAT_BOUNDARY_SPEF) $partition_spefs] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}

# one flat design
foreach lib [kit_libs $corner_files($corner)] {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design conntrack_top
set placements {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "conntrack_partition"} {
    lappend placements [get_full_name $cell]
  }
}
set placements [lsort -dictionary $placements]
if {[llength $placements] == 0} {
  fail "the top has no placement of conntrack_partition"
}
if {[llength $partition_spefs] == 1} {
  set partition_spefs [lrepeat [llength $placements] $partition_spefs]
}
if {[llength $partition_spefs] != [llength $placements]} {
  fail "[llength $placements] placements but [llength $partition_spefs] partition parasitics files"
}

# parasitics of the placements, then the top, then the joined nets across placement edges, which
# replace the halves read before
foreach placement $placements spef $partition_spefs {
  read_spef -path $placement $spef
}
read_spef $::env(FLAT_TOP_SPEF)
read_spef $::env(FLAT_BOUNDARY_SPEF)

# read the constraints after the parasitics, since they measure the clock arrival, and read the
# top's parasitics again after the constraints set the port loads
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)
read_spef $::env(FLAT_BOUNDARY_SPEF)

# unannotated drivers with loads
report_parasitic_annotation -report_unannotated > $report.annotation
set channel [open $report.annotation]
set annotation [split [read $channel] \n]
close $channel
set unannotated {}
set section ""
foreach line $annotation {
  if {[regexp {^Found [0-9]+ (partially )?unannotated drivers} $line -> partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {$section eq "whole"} {
    if {[string first / $name] < 0} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
  }
  lappend unannotated $name
}

# slack
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_tns >> $report
report_wns >> $report

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
proc worst_endpoint {side} {
  set vertex [sta::worst_slack_vertex $side]
  return [expr {$vertex eq "NULL" ? "none" : [get_full_name [$vertex pin]]}]
}
puts "flat_timing: $label: setup wns [format %.1f $setup_wns] tns [format %.1f $setup_tns] at [worst_endpoint max]"
puts "flat_timing: $label: hold wns [format %.1f $hold_wns] tns [format %.1f $hold_tns] at [worst_endpoint min]"

# verdict
set failures {}
if {[llength $unannotated] > 0} {
  set by_level {}
  foreach name $unannotated {
    set level [lindex [split $name /] 0]
    dict incr by_level [expr {$level in $placements ? $level : "the top"}]
  }
  set counts {}
  dict for {level count} $by_level {
    lappend counts "$count in $level"
  }
  lappend failures "drivers without parasitics on every load: [join $counts {, }] (listed in $report.annotation)"
}
if {$setup_wns < 0} {
  lappend failures "setup slack [format %.1f $setup_wns]"
}
if {$hold_wns < 0} {
  lappend failures "hold slack [format %.1f $hold_wns]"
}
if {[llength $failures] > 0} {
  fail [join $failures ", "]
}
puts "flat_timing: $label: pass, [llength $placements] placements annotated"
