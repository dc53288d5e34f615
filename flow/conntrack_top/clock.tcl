set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]
# buffer masters
set trunk_buffer [$db findMaster BUFx12_ASAP7_75t_L]
set tap_buffer [$db findMaster BUFx16f_ASAP7_75t_L]
set leaf_tap_buffer [$db findMaster BUFx24_ASAP7_75t_L]
set local_buffer [$db findMaster BUFx12_ASAP7_75t_L]
set leaf_buffer [$db findMaster BUFx8_ASAP7_75t_L]
set pad_buffer BUFx4_ASAP7_75t_L
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# partitions and their clock gates
set partitions [lsort -real -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} [instances_of_master conntrack_partition]]
set partition_gates {}
foreach partition $partitions {
  foreach term [[[$partition findITerm clk_core] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      lappend partition_gates [$term getInst]
    }
  }
}
set clock_net [[[lindex $partition_gates 0] findITerm CLK] getNet]
set clock_port [lindex [$clock_net getBTerms] 0]
if {[llength $partition_gates] != 8 || $clock_port eq ""} {
  error "clock: expected eight partition clock gates on the clk_core port's net"
}
lassign [$clock_port getFirstPinLocation] found port_x port_y
lassign [core_box] core_left core_bottom core_right core_top

# netlist helpers
proc place_at {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

proc new_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  place_at $inst $x $y
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc sink_terms {net} {
  set terms {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend terms $term
    }
  }
  return $terms
}

proc term_x {term} {
  lassign [[$term getInst] getLocation] x y
  return [um $x]
}
proc term_y {term} {
  lassign [[$term getInst] getLocation] x y
  return [um $y]
}

proc move_terms {terms net} {
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
}

# clusters by median split
proc clusters {terms count span} {
  if {[llength $terms] == 0} {
    return {}
  }
  set xs [lsort -real [lmap term $terms {term_x $term}]]
  set ys [lsort -real [lmap term $terms {term_y $term}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $terms] <= $count && $width <= $span && $height <= $span} {
    return [list $terms]
  }
  if {[llength $terms] == 1} {
    return [list $terms]
  }
  set axis [expr {$width >= $height ? "term_x" : "term_y"}]
  set sorted [lsort -real -command [list apply {{axis a b} {
    set pa [$axis $a]
    set pb [$axis $b]
    expr {$pa < $pb ? -1 : ($pa > $pb ? 1 : 0)}
  }} $axis] $terms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [clusters [lrange $sorted $half end] $count $span]]
}

proc centroid {terms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach term $terms {
    set sum_x [expr {$sum_x + [term_x $term]}]
    set sum_y [expr {$sum_y + [term_y $term]}]
  }
  return [list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]]
}

# a buffer for each cluster
set local_count 0
proc buffer_clusters {master net terms count span} {
  global local_count
  set inputs {}
  foreach cluster [clusters $terms $count $span] {
    lassign [centroid $cluster] x y
    set buffer [new_buffer $master clklocal_$local_count $net $x $y]
    incr local_count
    move_terms $cluster [output_net $buffer]
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

# strip and channel geometry
set row_bottom [um [[[lindex $partitions 0] getBBox] yMin]]
set row_top [um [[[lindex $partitions 0] getBBox] yMax]]
set middle_y [expr {($row_bottom + $row_top) / 2.0}]
set north_y [expr {($row_top + $core_top) / 2.0}]
set south_y [expr {($core_bottom + $row_bottom) / 2.0}]
set pin_xs {}
foreach partition $partitions {
  set box [[$partition findITerm clk_core] getBBox]
  lappend pin_xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set quarter_xs {}
for {set index 0} {$index < 8} {incr index 2} {
  lappend quarter_xs [expr {([um [[[lindex $partitions $index] getBBox] xMax]] + \
    [um [[[lindex $partitions [expr {$index + 1}]] getBBox] xMin]]) / 2.0}]
}
set branch_x [expr {[lindex $quarter_xs 0] - [lindex $pin_xs 0]}]
set leaf_x [expr {$branch_x / 2.0}]
set centre_x [expr {([lindex $quarter_xs 0] + [lindex $quarter_xs 3]) / 2.0}]
puts [format "clock: trunk at y %.1f, strips at %.1f and %.1f, channel nodes at y %.1f, x %s" $north_y \
  $north_y $south_y $middle_y [lmap x $quarter_xs {format %.1f $x}]]

# strip clock gates move to their registers and are cloned for each 70 um cluster, so that no
# gate's tree spans more than one leaf tap's bin (85 ps of slew at 100 um)
set clone_count 0
set strip_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $partition_gates} continue
  if {[[$inst findITerm CLK] getNet] ne $clock_net} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || [llength [sink_terms $gated]] == 0} continue
  set runs [clusters [sink_terms $gated] 100000 70.0]
  lassign [centroid [lindex $runs 0]] x y
  place_at $inst $x $y
  lappend strip_gates $inst
  foreach run [lrange $runs 1 end] {
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$clone_count]
    set net [odb::dbNet_create $block [$inst getName]_clone_${clone_count}_gclk]
    $net setSigType CLOCK
    incr clone_count
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    move_terms $run $net
    lassign [centroid $run] x y
    place_at $clone $x $y
    lappend strip_gates $clone
  }
}
puts "clock: [llength $strip_gates] clock gates in the strips, $clone_count of them clones"

# leaf taps and their loads
set leaves {}
foreach quarter $quarter_xs {
  foreach half_sign {-1 1} {
    foreach leaf_sign {-1 1} {
      lappend leaves [expr {$quarter + $half_sign * $branch_x + $leaf_sign * $leaf_x}]
    }
  }
}
set leaf_loads [dict create]
proc nearest_leaf {x} {
  global leaves
  set best 0
  for {set index 1} {$index < [llength $leaves]} {incr index} {
    if {abs([lindex $leaves $index] - $x) < abs([lindex $leaves $best] - $x)} {
      set best $index
    }
  }
  return $best
}
foreach term [sink_terms $clock_net] {
  set inst [$term getInst]
  if {$inst in $partition_gates} continue
  set side [expr {[term_y $term] > $middle_y ? "north" : "south"}]
  dict lappend leaf_loads $side,[nearest_leaf [term_x $term]] $term
}

# trunk stages, 110 um at most
set stage_limit 110.0
set trunk_nets {}
proc chain {name from_net x0 y0 x1 y1} {
  global trunk_buffer stage_limit trunk_nets
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $stage_limit - 1e-6)))}]
  set net $from_net
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $index / double($count)}]
    set net [output_net [new_buffer $trunk_buffer ${name}_[expr {$index + 1}] $net $x $y]]
    lappend trunk_nets $net
  }
  return $net
}
proc leaf_used {side first last} {
  global leaf_loads
  for {set index $first} {$index <= $last} {incr index} {
    if {[dict exists $leaf_loads $side,$index]} {
      return 1
    }
  }
  return 0
}

# no root buffer: the port drives the first buffers of both halves, since a root would add a
# stage to every path
lappend trunk_nets $clock_net
set leaf_nets [dict create]
foreach half {west east} first_quarter {0 2} {
  set half_x [expr {([lindex $quarter_xs $first_quarter] + [lindex $quarter_xs [expr {$first_quarter + 1}]]) / 2.0}]
  set half_net [chain clkspine_$half $clock_net $centre_x $north_y $half_x $north_y]
  foreach quarter [list $first_quarter [expr {$first_quarter + 1}]] {
    set quarter_x [lindex $quarter_xs $quarter]
    set node_net [chain clkspine_q${quarter} $half_net $half_x $north_y $quarter_x $north_y]

    # the quarter's two partitions part here
    foreach partition_index [list [expr {2 * $quarter}] [expr {2 * $quarter + 1}]] {
      set gate [lindex $partition_gates $partition_index]
      set pin_x [lindex $pin_xs $partition_index]
      set net [chain clkspine_gate_$partition_index $node_net $quarter_x $north_y $pin_x $north_y]
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $net
    }

    # channel drop and strip branches
    set channel_net [chain clkspine_channel_q${quarter} $node_net $quarter_x $north_y $quarter_x $middle_y]
    foreach side {north south} strip_y [list $north_y $south_y] {
      set first [expr {4 * $quarter}]
      if {![leaf_used $side $first [expr {$first + 3}]]} continue
      set strip_net [chain clkspine_${side}_feed_q${quarter} $channel_net $quarter_x $middle_y $quarter_x $strip_y]
      foreach branch_sign {-1 1} branch_index {0 2} {
        set branch_node [expr {$quarter_x + $branch_sign * $branch_x}]
        if {![leaf_used $side [expr {$first + $branch_index}] [expr {$first + $branch_index + 1}]]} continue
        set branch_net [chain clkspine_${side}_q${quarter}_$branch_index $strip_net $quarter_x $strip_y $branch_node $strip_y]
        foreach leaf_index [list $branch_index [expr {$branch_index + 1}]] {
          set index [expr {$first + $leaf_index}]
          if {![leaf_used $side $index $index]} continue
          dict set leaf_nets $side,$index [chain clkspine_${side}_leaf_$index $branch_net $branch_node $strip_y \
            [lindex $leaves $index] $strip_y]
        }
      }
    }
  }
}
puts "clock: [llength $trunk_nets] trunk nets, [dict size $leaf_nets] leaf taps"

# a partition's clock gate sits at its clock pin with a buffer for the pin's 14 fF; from the
# channel node the 101 um wire gave 229 ps of slew
foreach gate $partition_gates partition $partitions pin_x $pin_xs {
  set gated [[$gate findITerm GCLK] getNet]
  set pin_term [$partition findITerm clk_core]
  place_at $gate [expr {$pin_x - 1.0}] [expr {$row_top + 2.0}]
  regsub -all {[^A-Za-z0-9_]} [$gate getName] _ tag
  $pin_term disconnect
  set out [new_buffer $local_buffer clkgate_out_$tag $gated [expr {$pin_x + 1.0}] [expr {$row_top + 2.0}]]
  $pin_term connect [output_net $out]
}

# local trees, registers first
set driver_count 0
set group_heads {}
dict for {key terms} $leaf_loads {
  lassign [split $key ,] side index
  set gate_terms {}
  set register_terms {}
  foreach term $terms {
    if {[$term getInst] in $strip_gates} {
      lappend gate_terms $term
    } else {
      lappend register_terms $term
    }
  }
  set head_terms {}
  # other registers get drivers in runs of 10, each behind a pad (clktap_*) in place of a clock gate
  if {[llength $register_terms] > 0} {
    set leaf_inputs [buffer_clusters $leaf_buffer $clock_net $register_terms 14 40.0]
    set run 0
    foreach cluster [clusters $leaf_inputs 10 60.0] {
      lassign [centroid $cluster] x y
      set stand_in [new_buffer [$db findMaster $pad_buffer] clktap_${side}_${index}_$run $clock_net $x $y]
      set driver [new_buffer $local_buffer clkdriver_$driver_count [output_net $stand_in] $x $y]
      incr driver_count
      incr run
      move_terms $cluster [output_net $driver]
      lappend head_terms [$stand_in findITerm A]
      lappend group_heads [$stand_in getName]
    }
  }
  foreach term $gate_terms {
    set gate [$term getInst]
    set gated [[$gate findITerm GCLK] getNet]
    # drivers beside a gate take at most 12 leaf buffers within 50 um; 16 over 75 x 40 um gave
    # 87 ps of slew (top-14)
    set leaf_inputs [buffer_clusters $leaf_buffer $gated [sink_terms $gated] 14 40.0]
    lassign [$gate getLocation] x y
    foreach cluster [clusters $leaf_inputs 12 50.0] {
      set master [expr {[llength $cluster] > 10 && [llength $leaf_inputs] <= 12 ? $tap_buffer : $local_buffer}]
      set driver [new_buffer $master clkdriver_$driver_count $gated [um $x] [um $y]]
      incr driver_count
      move_terms $cluster [output_net $driver]
    }
    lappend head_terms $term
    lappend group_heads [$gate getName]
  }

  # sub-taps of channel heads stand at the strip's edge and leaf taps split at 8 sub-taps, so that
  # no tap wire runs up a channel (146 ps of slew with one tap, top-14)
  set leaf_net [dict get $leaf_nets $key]
  set sub_inputs {}
  foreach cluster [clusters $head_terms 16 40.0] {
    lassign [centroid $cluster] x y
    set y [expr {$side eq "north" ? max($y, $row_top + 2.0) : min($y, $row_bottom - 2.0)}]
    set sub_tap [new_buffer $tap_buffer clklocal_$local_count $leaf_net $x $y]
    incr local_count
    move_terms $cluster [output_net $sub_tap]
    lappend sub_inputs [$sub_tap findITerm A]
  }
  set run 0
  foreach cluster [clusters $sub_inputs 8 60.0] {
    lassign [centroid $cluster] x y
    set tap [new_buffer $leaf_tap_buffer clkleaf_${side}_${index}_$run $leaf_net $x $y]
    incr run
    move_terms $cluster [output_net $tap]
  }
}
# partition gates as group heads
foreach gate $partition_gates {
  lappend group_heads [$gate getName]
}
puts "clock: $local_count local buffers, $driver_count drivers, [llength $group_heads] groups"
foreach term [sink_terms $clock_net] {
  if {![string match clkspine_* [[$term getInst] getName]]} {
    error "clock: [[$term getInst] getName] left on the port's net"
  }
}

# cascaded clock gates and hclk
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $partition_gates || $inst in $strip_gates} continue
  set feed [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || $feed eq "NULL"} continue
  set leaf_inputs [buffer_clusters $leaf_buffer $gated [sink_terms $gated] 14 40.0]
  lassign [$inst getLocation] x y
  set driver [new_buffer $local_buffer clkdriver_$driver_count $gated [um $x] [um $y]]
  incr driver_count
  move_terms $leaf_inputs [output_net $driver]
  puts "clock: nested clock gate [$inst getName], [llength $leaf_inputs] leaf buffers"
}

# trunk rule at double spacing and the default width, since double width left
# 750 rect-only markers at 79 trunk buffers' pins that the router did not
# clear (run top-19)
create_ndr -name clock_trunk -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
foreach net [concat $trunk_nets [dict values $leaf_nets]] {
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
}

# hclk tree
set hclk_net [[$block findBTerm hclk] getNet]
clock_tree_synthesis -clk_nets [list [$hclk_net getName]] -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable

# partition clock latency from its view
set channel [open [lindex [block_libs SS] 0]]
set view [read $channel]
close $channel
set view_latencies {}
foreach kind {min max} {
  set pattern "timing_type : ${kind}_clock_tree_path;"
  append pattern {[^v]*values\("([0-9.]+)"\);[^v]*values\("([0-9.]+)"\)}
  if {![regexp $pattern $view -> rise fall]} {
    error "clock: the slow view has no $kind clock tree path"
  }
  lappend view_latencies $rise $fall
}
set partition_latency [expr {[tcl::mathop::+ {*}$view_latencies] / 4.0}]
puts [format "clock: partition insertion delay %.1f ps from the slow view" $partition_latency]

# register groups by gate or pad
proc group_of {term} {
  global group_heads group_memo
  set net [$term getNet]
  set visited {}
  set group {}
  while {$net ne "NULL"} {
    if {[llength $visited] == 200} {
      error "clock: [[$term getInst] getName] is over 200 stages from a group head"
    }
    set name [$net getName]
    if {[info exists group_memo($name)]} {
      set group $group_memo($name)
      break
    }
    lappend visited $name
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst getName] in $group_heads} {
      set group [$inst getName]
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  foreach name $visited {
    set group_memo($name) $group
  }
  return $group
}
set group_pins [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
  set group [group_of $term]
  if {$group eq ""} {
    error "clock: register [$inst getName] is under no group"
  }
  dict lappend group_pins $group $pin
}
foreach gate $partition_gates partition $partitions {
  dict set group_pins [$gate getName] [get_pins [$partition getName]/clk_core]
}
set partition_names [lmap gate $partition_gates {$gate getName}]
puts "clock: [dict size $group_pins] groups with registers"

proc group_arrivals {} {
  global group_pins partition_names partition_latency
  estimate_parasitics -placement
  set arrivals [dict create]
  dict for {group pins} $group_pins {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$total / [llength $pins]}]
    if {$group in $partition_names} {
      set mean [expr {$mean + $partition_latency}]
    }
    dict set arrivals $group $mean
  }
  return $arrivals
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
}
proc report_groups {label arrivals} {
  global partition_names
  set strips {}
  set partitions {}
  dict for {group arrival} $arrivals {
    if {$group in $partition_names} {
      lappend partitions $arrival
    } else {
      lappend strips $arrival
    }
  }
  puts [format "clock: %s, strip groups %.1f to %.1f ps (tenths %s), partitions %.1f to %.1f ps (registers)" $label \
    [tcl::mathfunc::min {*}$strips] [tcl::mathfunc::max {*}$strips] \
    [lmap fraction {0.1 0.5 0.9} {format %.1f [percentile $strips $fraction]}] \
    [tcl::mathfunc::min {*}$partitions] [tcl::mathfunc::max {*}$partitions]]
}

# pads ahead of a head
set pad_count 0
proc pad {head count} {
  global pad_count pad_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $pad_buffer]
  set inst [$block findInst $head]
  set term [$inst findITerm A]
  if {$term eq "NULL"} {
    set term [$inst findITerm CLK]
  }
  lassign [$inst getLocation] x y
  set net [$term getNet]
  $term disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [new_buffer $master clkpad_$pad_count $net [um $x] [um $y]]
    set net [output_net $buffer]
    incr pad_count
  }
  $term connect $net
}
# tree as built
set_propagated_clock [all_clocks]
set arrivals [group_arrivals]
report_groups "built" $arrivals
set order [lsort -real -stride 2 -index 1 $arrivals]
foreach {group arrival} [concat [lrange $order 0 9] [lrange $order end-9 end]] {
  puts [format "clock: built, %-40s %6d registers at %.1f ps" $group [llength [dict get $group_pins $group]] $arrival]
}
# diagnosis run, then exit
if {[info exists ::env(CLOCK_DIAGNOSE)]} {
  set strip_order {}
  foreach {group arrival} $order {
    if {$group ni $partition_names} {
      lappend strip_order $group $arrival
    }
  }
  foreach {group arrival} [lrange $strip_order end-39 end] {
    puts [format "clock: late strip group %-40s %6d registers at %.1f ps" $group [llength [dict get $group_pins $group]] $arrival]
  }
  foreach {group arrival} [concat [lrange $strip_order 0 3] [lrange $strip_order end-7 end] [lrange $order end-1 end]] {
    set pin [lindex [dict get $group_pins $group] 0]
    puts "clock: register of $group"
    report_checks -from $pin -path_delay max -format full_clock_expanded -fields {cap slew fanout}
  }
  exit
}

# one pad's delay
set earliest [lindex $order 0]
pad $earliest 1
set before [lindex $order 1]
set arrivals [group_arrivals]
set step [expr {[dict get $arrivals $earliest] - $before}]
puts [format "clock: one %s adds %.1f ps" $pad_buffer $step]

# each quarter's strips are padded by their groups' median shortfall against the partitions'
# registers, shared ahead of the channel drop, the rest ahead of each strip feed
set partition_mean [expr {[tcl::mathop::+ {*}[lmap name $partition_names {dict get $arrivals $name}]] / 8.0}]
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  return [expr {($count % 2) ? [lindex $sorted [expr {$count / 2}]] :
    ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}
proc group_feed {group} {
  set inst [[ord::get_db_block] findInst $group]
  for {set stage 0} {$stage < 200} {incr stage} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clkspine_*_feed_* [$inst getName]]} {
      return [$inst getName]
    }
  }
  error "clock: $group is over 200 stages from a strip feed"
}
set feed_arrivals [dict create]
dict for {group arrival} $arrivals {
  if {$group ni $partition_names} {
    dict lappend feed_arrivals [group_feed $group] $arrival
  }
}
foreach quarter {0 1 2 3} {
  set shortfalls [dict create]
  foreach side {north south} {
    set feed clkspine_${side}_feed_q${quarter}_1
    if {[dict exists $feed_arrivals $feed]} {
      dict set shortfalls $feed [expr {($partition_mean - [median [dict get $feed_arrivals $feed]]) / $step}]
    }
  }
  if {[dict size $shortfalls] == 0} continue
  set shared [expr {max(0, int(round([tcl::mathfunc::min {*}[dict values $shortfalls]])))}]
  if {$shared > 0} {
    pad clkspine_channel_q${quarter}_1 $shared
  }
  dict for {feed shortfall} $shortfalls {
    set extra [expr {int(round($shortfall - $shared))}]
    if {$extra > 0} {
      pad $feed $extra
    }
    puts [format "clock: %s lacks %.1f pads against the partitions' registers (%.1f ps), %d shared and %d of its own" \
      $feed $shortfall $partition_mean $shared [expr {max(0, $extra)}]]
  }
}
set arrivals [group_arrivals]
report_groups "quarters padded" $arrivals

# each group, partitions too, then gets what it lacks against the latest tenth, in up to eight
# rounds, and the stage fails on a group left over half a pad early. The fifth round still padded
# five groups on top-17. The target stays that of the first round, since it rose with every
# recomputed round (top-14).
set target [percentile [dict values $arrivals] 0.9]
for {set round 0} {$round < 8} {incr round} {
  set padded 0
  dict for {group arrival} $arrivals {
    set count [expr {int(round(($target - $arrival) / $step))}]
    if {$count > 0} {
      pad $group $count
      incr padded $count
    }
  }
  puts [format "clock: round %d, target %.1f ps, %d pads" $round $target $padded]
  if {$padded == 0} break
  set arrivals [group_arrivals]
}
report_groups "trimmed" $arrivals
dict for {group arrival} $arrivals {
  if {$target - $arrival > $step / 2.0} {
    error [format "clock: %s still %.1f ps before the target of %.1f ps after eight rounds" $group [expr {$target - $arrival}] $target]
  }
}
set order [lsort -real -stride 2 -index 1 $arrivals]
foreach {group arrival} [concat [lrange $order 0 9] [lrange $order end-9 end]] {
  puts [format "clock: %-40s %6d registers at %.1f ps" $group [llength [dict get $group_pins $group]] $arrival]
}
puts "clock: $pad_count delay pads"
