source flow/lib/common.tcl
source flow/lib/built.tcl
source flow/lib/eco_cells.tcl
source flow/conntrack_top/eco_route.tcl
source flow/conntrack_top/regions.tcl
source flow/conntrack_top/clock_hold.tcl
source flow/conntrack_top/channels.tcl

load_built_stage $out_dir/5_route.odb
# clock trunk on M6 and M7
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-$max_routing_layer
# estimates first, so that the nets that the repair changes are timed on Steiner trees, not on
# wire-load models (EST-0027); the extracted parasitics stand for every other net
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_route.$corner_files($corner).spef
}
report_corners 6_eco_start

# cells as routed
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# the tree balanced the partitions' clock pads before legalization, and the ends of the row came
# out 100 ps late (top-10), so pads come out of the latest chain until every pin lies within half
# a pad of the median
set rewired_nets {}
proc partition_clock_arrivals {} {
  set arrivals {}
  foreach partition [instances_of_master conntrack_partition] {
    lappend arrivals [$partition getName] \
      [get_property [get_pins [$partition getName]/clk_core] arrival_max_rise]
  }
  return $arrivals
}
proc remove_gate_pad {partition_name} {
  global rewired_nets
  set block [ord::get_db_block]
  set pin_net [[[$block findInst $partition_name] findITerm clk_core] getNet]
  # walk back to the clock gate
  set inst [[$pin_net getFirstOutput] getInst]
  for {set depth 0} {![string match ICG* [[$inst getMaster] getName]]} {incr depth} {
    if {$depth == 200} {
      error "eco: no clock gate within 200 stages ahead of $partition_name"
    }
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  set gate_input [$inst findITerm CLK]
  set pad_net [$gate_input getNet]
  set pad [[$pad_net getFirstOutput] getInst]
  if {![string match clkpad_* [$pad getName]]} {
    return 0
  }
  set feed [[$pad findITerm A] getNet]
  $gate_input disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  $gate_input connect $feed
  dict set rewired_nets [$feed getName] $feed
  return 1
}
# pad removal
set removed 0
for {set round 0} {1} {incr round} {
  set arrivals [partition_clock_arrivals]
  set sorted [lsort -real -stride 2 -index 1 $arrivals]
  set median [expr {([lindex $sorted 7] + [lindex $sorted 9]) / 2.0}]
  lassign [lrange $sorted end-1 end] latest latest_arrival
  if {$latest_arrival - $median < 12.0} break
  if {$round == 200 || ![remove_gate_pad $latest]} {
    dict for {name arrival} $arrivals {
      puts [format "eco: %s clock pin at %.1f ps" $name $arrival]
    }
    error [format "eco: %s clock pin %.1f ps after the median with %s, after %d delay buffers taken out" \
      $latest [expr {$latest_arrival - $median}] [expr {$round == 200 ? "200 rounds" : "no delay buffer left"}] $removed]
  }
  incr removed
}
dict for {name arrival} [partition_clock_arrivals] {
  puts [format "eco: %s clock pin at %.1f ps" $name $arrival]
}
puts "eco: $removed delay buffers taken out of the partitions' clock chains"

# the pads go behind the estimator's back, and the repair refuses to start with nets left to
# update (EST-0104), so estimates and parasitics are read again
proc retime {} {
  global out_dir corner_files
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/5_route.$corner_files($corner).spef
  }
}
retime

# Clock nets over 50 ps at a load at the slow corner get a second driver (sign-off allows 60 ps).
# Nets below the strips' feeds and taps are split ahead of the strips' balance, which measures the
# tree as it stays; split after it on top-22e, one gate's registers came out 100 ps late. The feeds
# and taps, whose pads the balance moves, are split after it.
dict for {name net} [split_slow_clock_nets 50.0 1 0 {clkspine_* clktap_*}] {
  dict set rewired_nets $name $net
}
retime

# the strips' registers are balanced again on the extracted parasitics, since the tree's
# estimates left the north strip 86 ps early (top-12). Strip feeds move first by their groups'
# median shortfall, then each group's pads, until every group lies within half a pad of the target.
set channel [open [lindex [block_libs SS] 0]]
set view [read $channel]
close $channel
set view_latencies {}
foreach kind {min max} {
  set pattern "timing_type : ${kind}_clock_tree_path;"
  append pattern {[^v]*values\("([0-9.]+)"\);[^v]*values\("([0-9.]+)"\)}
  if {![regexp $pattern $view -> rise fall]} {
    error "eco: the slow view has no $kind clock tree path"
  }
  lappend view_latencies $rise $fall
}
set partition_latency [expr {[tcl::mathop::+ {*}$view_latencies] / 4.0}]
unset view

# partition clock gates
set partition_gate_names {}
foreach partition [instances_of_master conntrack_partition] {
  set pin_net [[$partition findITerm clk_core] getNet]
  set inst [[$pin_net getFirstOutput] getInst]
  for {set depth 0} {![string match ICG* [[$inst getMaster] getName]]} {incr depth} {
    if {$depth == 200} {
      error "eco: no clock gate within 200 stages ahead of [$partition getName]"
    }
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  lappend partition_gate_names [$inst getName]
}
set hclk_net_name [[[$block findBTerm hclk] getNet] getName]
proc is_group_head {inst} {
  global partition_gate_names hclk_net_name
  set name [$inst getName]
  if {[string match clktap_* $name]} {
    return 1
  }
  if {![string match ICG* [[$inst getMaster] getName]] || $name in $partition_gate_names} {
    return 0
  }
  return [expr {[[[$inst findITerm CLK] getNet] getName] ne $hclk_net_name}]
}
proc head_input {inst} {
  set term [$inst findITerm A]
  if {$term eq "NULL"} {
    set term [$inst findITerm CLK]
  }
  return $term
}
# group head of each register
set group_pins [dict create]
set group_memo [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
  set net [$term getNet]
  set visited {}
  set group ""
  for {set depth 0} {$net ne "NULL"} {incr depth} {
    if {$depth == 200} {
      error "eco: [$inst getName] lies over 200 stages below any group head"
    }
    if {[dict exists $group_memo [$net getName]]} {
      set group [dict get $group_memo [$net getName]]
      break
    }
    lappend visited [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set head [$driver getInst]
    if {[is_group_head $head]} {
      set group [$head getName]
      break
    }
    set input [head_input $head]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  foreach name $visited {
    dict set group_memo $name $group
  }
  if {$group ne ""} {
    dict lappend group_pins $group $pin
  }
}
unset group_memo
puts "eco: [dict size $group_pins] register groups on the strips"

proc partition_target {} {
  global partition_latency
  set total 0.0
  set count 0
  foreach {name arrival} [partition_clock_arrivals] {
    set total [expr {$total + $arrival + $partition_latency}]
    incr count
  }
  return [expr {$total / $count}]
}
proc strip_group_arrivals {} {
  global group_pins
  set arrivals [dict create]
  dict for {group pins} $group_pins {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    dict set arrivals $group [expr {$total / [llength $pins]}]
  }
  return $arrivals
}
# strip feed of a group
proc group_feed {group} {
  set inst [[ord::get_db_block] findInst $group]
  while 1 {
    set driver [[[head_input $inst] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clkspine_*_feed_* [$inst getName]]} {
      return [$inst getName]
    }
  }
}
# pads ahead of a head
proc head_pads {head_name} {
  set pads {}
  set inst [[ord::get_db_block] findInst $head_name]
  for {set depth 0} {1} {incr depth} {
    if {$depth == 200} {
      error "eco: over 200 delay buffers ahead of $head_name"
    }
    set driver [[[head_input $inst] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkpad_* [[$driver getInst] getName]]} break
    # a pad shared with a split head's copy stays
    if {[llength [[$driver getNet] getITerms]] != 2} break
    set inst [$driver getInst]
    lappend pads $inst
  }
  return $pads
}
proc remove_head_pad {head_name} {
  global rewired_nets
  set pads [head_pads $head_name]
  if {[llength $pads] == 0} {
    return 0
  }
  set pad [lindex $pads 0]
  set head_term [head_input [[ord::get_db_block] findInst $head_name]]
  set pad_net [$head_term getNet]
  set feed [[$pad findITerm A] getNet]
  $head_term disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  $head_term connect $feed
  dict set rewired_nets [$feed getName] $feed
  return 1
}
set eco_pad_count 0
proc add_head_pad {head_name} {
  global eco_pad_count rewired_nets
  set block [ord::get_db_block]
  set head [$block findInst $head_name]
  set head_term [head_input $head]
  set feed [$head_term getNet]
  set name clkpad_eco_$eco_pad_count
  incr eco_pad_count
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $head_term disconnect
  [$pad findITerm A] connect $feed
  [$pad findITerm Y] connect $net
  $head_term connect $net
  lassign [$head getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  dict set rewired_nets [$feed getName] $feed
}
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  return [expr {($count % 2) ? [lindex $sorted [expr {$count / 2}]] :
    ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}
proc report_strips {label arrivals target} {
  global feed_groups
  dict for {feed groups} $feed_groups {
    set values [lmap group $groups {dict get $arrivals $group}]
    puts [format "eco: %s, %s groups from %.1f to %.1f ps, median %.1f, target %.1f" $label $feed \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [median $values] $target]
  }
}
proc feed_median {feed arrivals} {
  global feed_groups
  return [median [lmap group [dict get $feed_groups $feed] {dict get $arrivals $group}]]
}

# strip feeds of the groups
set feed_groups [dict create]
dict for {group pins} $group_pins {
  set feed [group_feed $group]
  if {$feed eq ""} {
    error "eco: group $group is under no strip feed"
  }
  dict lappend feed_groups $feed $group
}
puts "eco: [dict size $feed_groups] strip feeds"

# target and first arrivals
set target [partition_target]
set arrivals [strip_group_arrivals]
report_strips "before" $arrivals $target

# Pads stacked ahead of one buffer each add more than the first: on run
# top-19 one pad moved a feed by 7.4 ps and eight more by 218 ps. So every
# round measures the step of the pads that it changed, and the next round
# counts by that step.
proc median_step {moves counts fallback} {
  set steps {}
  foreach move $moves count $counts {
    if {$count != 0 && abs($move / $count) >= 5.0} {
      lappend steps [expr {abs($move / double($count))}]
    }
  }
  return [expr {[llength $steps] ? [median $steps] : $fallback}]
}

# pads for a shift, none within 0.6 of a step, so that a group halfway between
# two counts does not take and give back a pad in turn
proc pad_count {shift step} {
  if {abs($shift) <= 0.6 * $step} {
    return 0
  }
  return [expr {int(round($shift / $step))}]
}

# feed pads, up to five rounds
set step 20.0
dict for {feed groups} $feed_groups {
  set feed_step($feed) $step
}
for {set round 0} {$round < 5} {incr round} {
  set changed 0
  dict for {feed groups} $feed_groups {
    set feed_before($feed) [feed_median $feed $arrivals]
    set count [pad_count [expr {$target - $feed_before($feed)}] $feed_step($feed)]
    set feed_count($feed) 0
    for {set index 0} {$index < abs($count)} {incr index} {
      if {$count > 0} {
        add_head_pad $feed
      } elseif {![remove_head_pad $feed]} {
        puts "eco: $feed has no more pads"
        break
      }
      incr feed_count($feed) [expr {$count > 0 ? 1 : -1}]
      incr changed
    }
  }
  puts "eco: feed round $round, $changed pads added or taken out"
  if {$changed == 0} break
  retime
  set target [partition_target]
  set arrivals [strip_group_arrivals]
  dict for {feed groups} $feed_groups {
    set feed_step($feed) [median_step [list [expr {[feed_median $feed $arrivals] - $feed_before($feed)}]] \
      [list $feed_count($feed)] $feed_step($feed)]
  }
  report_strips "feed round $round" $arrivals $target
}
if {$round == 5} {
  error "eco: strip feeds still moving after five rounds"
}

# group pads, up to six rounds (the fourth still moved 6 pads on top-22e), from the feeds'
# median step
set step [median [lmap feed [dict keys $feed_groups] {set feed_step($feed)}]]
for {set round 0} {$round < 6} {incr round} {
  set changed 0
  set group_before $arrivals
  set group_count [dict create]
  dict for {group arrival} $arrivals {
    set count [pad_count [expr {$target - $arrival}] $step]
    set done 0
    for {set index 0} {$index < abs($count)} {incr index} {
      if {$count > 0} {
        add_head_pad $group
      } elseif {![remove_head_pad $group]} {
        break
      }
      incr done [expr {$count > 0 ? 1 : -1}]
      incr changed
    }
    dict set group_count $group $done
  }
  puts [format "eco: group round %d, %d pads added or taken out at a step of %.1f ps" $round $changed $step]
  if {$changed == 0} break
  retime
  set target [partition_target]
  set arrivals [strip_group_arrivals]
  set moves {}
  set counts {}
  dict for {group count} $group_count {
    if {$count != 0} {
      lappend moves [expr {[dict get $arrivals $group] - [dict get $group_before $group]}]
      lappend counts $count
    }
  }
  set step [median_step $moves $counts $step]
  report_strips "group round $round" $arrivals $target
}
retime
set arrivals [strip_group_arrivals]
set target [partition_target]
report_strips "balanced" $arrivals $target
# A late group with no pad left to take out is listed and left, since the balance cannot move it;
# its lateness is the tree's below the group head (top-23: 6 clock gates' groups 46 to 52 ps late).
set off_groups [dict filter $arrivals script {group arrival} {
  expr {[pad_count [expr {$target - $arrival}] $step] != 0 &&
    ($arrival < $target || [llength [head_pads $group]])}
}]
dict for {group arrival} $arrivals {
  if {$arrival - $target > 0.6 * $step && ![dict exists $off_groups $group]} {
    puts [format "eco: %s under %s at %.1f ps, late with no pad to take out" $group [group_feed $group] $arrival]
  }
}
if {[dict size $off_groups]} {
  dict for {group arrival} $off_groups {
    puts [format "eco: %s under %s at %.1f ps with %d pads" $group [group_feed $group] $arrival \
      [llength [head_pads $group]]]
  }
  error [format "eco: %d groups lie over 0.6 of a pad (%.1f ps) from the target of %.1f ps after the rounds" \
    [dict size $off_groups] [expr {0.6 * $step}] $target]
}
puts [format "eco: strip groups from %.1f to %.1f ps, target %.1f" \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $target]

dict for {name net} [split_slow_clock_nets 50.0 1] {
  dict set rewired_nets $name $net
}
retime
report_corners 6_eco_rebalanced

hold_clock_network
repair_design
if {![info exists ::env(ECO_DESIGN_ONLY)]} {
  # bounded repair, since the unbounded one did not finish its first pass on this tree, and no
  # buffer removal, since merging two nets' global routes fails (GRT-0703)
  repair_timing -setup -repair_tns 0 -max_iterations 100 -skip_last_gasp -skip_buffer_removal
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
  # the buffer limit ends hold repair with an error (RSZ-0060) but keeps what was inserted
  if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -max_iterations 100} message]} {
    puts "eco: hold repair stopped: $message"
  }
  apply_dont_use
  # slew repair again on the hold buffers' nets (2.9 ns on a scan input, top-10)
  repair_design
}
release_clock_network

# the repairs' nets across the partition row through a channel
set rewired_nets [dict merge $rewired_nets [channel_buffers BUFx6f_ASAP7_75t_R]]

# legal places for changed cells
join_unit_regions
place_changed_cells $before

# fill and decap
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect

# changed cells' nets routed again
set changed_nets {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} continue
  if {[unchanged $before $inst]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $rewired_nets {
  if {[$block findNet $name] ne "NULL"} {
    dict set changed_nets $name $net
  }
}
set touched [dict size $changed_nets]
set changed_nets [add_neighbour_nets $changed_nets $before]
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $touched nets of changed cells and [expr {[dict size $changed_nets] - $touched}] of their neighbours routed again"
global_route -end_incremental

# every net routed again
eco_detailed_route $out_dir/6_eco.drc.rpt $out_dir/logs/eco.log
set markers 0
if {[file exists $out_dir/6_eco.drc.rpt]} {
  set channel [open $out_dir/6_eco.drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "6_eco: $markers router violations"
estimate_parasitics -global_routing
report_corners 6_eco
write_stage 6_eco
