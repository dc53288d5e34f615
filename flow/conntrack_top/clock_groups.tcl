source flow/lib/common.tcl
source flow/lib/built.tcl

load_stage $::env(ODB) slow
set ::clock_tree_built 1
read_flow_constraints
set_kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_propagated_clock [all_clocks]
# without global routes the clock wires take M5's parasitics, as the tree assumed
if {[info exists ::env(GROUTE)]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# a partition's registers count at its pin plus the slow view's latency
set channel [open [lindex [block_libs SS] 0]]
set view [read $channel]
close $channel
set view_latencies {}
foreach kind {min max} {
  set pattern "timing_type : ${kind}_clock_tree_path;"
  append pattern {[^v]*values\("([0-9.]+)"\);[^v]*values\("([0-9.]+)"\)}
  if {![regexp $pattern $view -> rise fall]} {
    error "clock_groups: the slow view has no $kind clock tree path"
  }
  lappend view_latencies $rise $fall
}
set partition_latency [expr {[tcl::mathop::+ {*}$view_latencies] / 4.0}]

# cells of the clock network
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {pattern kind} {clkpad_* pads clkspine_* trunk clkleaf_* {leaf taps} clktap_* {pads in place of gates}
      clkdriver_* drivers clklocal_* {local buffers} clkgate_out_* {partition pin buffers}} {
    if {[string match $pattern $name]} {
      dict incr counts $kind
      break
    }
  }
}
dict for {kind count} $counts {
  puts [format "clock_groups: %d %s" $count $kind]
}

# pads on each clock path
proc pad_delay {net} {
  global pad_memo
  set name [$net getName]
  if {[info exists pad_memo($name)]} {
    return $pad_memo($name)
  }
  set result {0 0.0}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lassign [pad_delay [$input getNet]] count delay
      if {[string match clkpad_* [$inst getName]]} {
        set out [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
        set in [get_property [get_pins [$inst getName]/A] arrival_max_rise]
        incr count
        set delay [expr {$delay + $out - $in}]
      }
      set result [list $count $delay]
    }
  }
  set pad_memo($name) $result
  return $result
}

lassign [core_box] core_left core_bottom core_right core_top
set middle [expr {($core_bottom + $core_top) / 2.0}]
# port registers, controls aside
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
set port_pins [dict create]
set untimed_ports {clk_core hclk scan_* test_mode rst_core_n hresetn pwr_trk_*}
foreach direction {forward backward} {
  set queue {}
  set seen [dict create]
  foreach bterm [$block getBTerms] {
    set untimed 0
    foreach pattern $untimed_ports {
      if {[string match $pattern [$bterm getName]]} {
        set untimed 1
      }
    }
    if {$untimed || [$bterm getNet] eq "NULL"} continue
    if {($direction eq "forward") == ([$bterm getIoType] eq "INPUT")} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {$direction eq "forward" ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
      if {[is_register $inst]} {
        if {[[$term getMTerm] getName] ni {SE SI}} {
          dict set port_pins [$inst getName] 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL"} continue
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue [$other getNet]
        }
      }
    }
  }
}
puts "clock_groups: [dict size $port_pins] port registers"
# arrivals by group
set groups [dict create]
set pads {}
set pad_delays {}
set all {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  set inst [$term getInst]
  set arrival [get_property $pin arrival_max_rise]
  if {[[$inst getMaster] isBlock]} {
    dict lappend groups "partition pins" $arrival
    dict lappend groups "partition [$inst getName]" [expr {$arrival + $partition_latency}]
    dict lappend groups "partition registers" [expr {$arrival + $partition_latency}]
    lappend all [expr {$arrival + $partition_latency}]
  } else {
    lassign [$inst getLocation] x y
    dict lappend groups [expr {[um $y] > $middle ? "north strip" : "south strip"}] $arrival
    if {[dict exists $port_pins [$inst getName]]} {
      dict lappend groups "port registers" $arrival
    }
    lappend all $arrival
  }
  lassign [pad_delay [$term getNet]] count delay
  lappend pads $count
  lappend pad_delays [expr {$delay / max(1.0, $arrival)}]
}
dict set groups "all registers" $all
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set overall [mean $all]
puts [format "clock_groups: partition latency %.1f ps from the slow view" $partition_latency]
dict for {group values} $groups {
  set sorted [lsort -real $values]
  set average [mean $values]
  set spread 0.0
  foreach value $values {
    set spread [expr {max($spread, abs($value - $average))}]
  }
  set outside 0
  foreach value $values {
    if {abs($value - $overall) > 60.0} {
      incr outside
    }
  }
  puts [format "clock_groups: %-24s %6d  min %7.1f  mean %7.1f  max %7.1f  skew %6.1f  from own mean %6.1f  over 60 ps from all %d" \
    $group [llength $values] [lindex $sorted 0] $average [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}] $spread $outside]
}
puts [format "clock_groups: pads on a register's path, mean %.2f, max %d; share of its insertion delay, mean %.1f%%" \
  [mean $pads] [tcl::mathfunc::max {*}$pads] [expr {100.0 * [mean $pad_delays]}]]
