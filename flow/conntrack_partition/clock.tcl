# clock wires on M5 and above
set_wire_rc -clock -layer M5

# the macros' clock pins join the tree once it is built, so that the builder does not clock
# them apart from the flops that read them
set macro_clocks {}
foreach master $macro_masters {
  foreach inst [instances_of_master $master] {
    set term [$inst findITerm clk]
    lappend macro_clocks $term [$term getNet]
    $term disconnect
  }
}

# register tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# each macro takes the nearest leaf buffer below its clock net that clocks flops. The walk
# passes buffers only, so a macro never lands behind a clock gate.
foreach {term root_net} $macro_clocks {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend next $output
        foreach sink [$output getITerms] {
          if {[regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
          }
        }
      }
    }
    set nets $next
  }
  dict set macro_leaves $term $leaves
}

# a leaf can lie far from the channels, so each macro gets a buffer of its own beside the pin
set block [ord::get_db_block]
set index 0
foreach {term root_net} $macro_clocks {
  set pin [$term getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach inst [dict get $macro_leaves $term] {
    lassign [instance_centre $inst] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $term connect $root_net
    puts "clock: [[$term getInst] getName] stays on [$root_net getName]"
    continue
  }

  set macro [$term getInst]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clk_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $term connect $net
  set gap [ord::microns_to_dbu 1.5]
  set width [[$best getMaster] getWidth]
  set row [[$best getMaster] getHeight]
  set outside [expr {[$macro getOrient] eq "MY" ? [[$macro getBBox] xMax] + $gap : [[$macro getBBox] xMin] - $gap - $width}]
  $buffer setLocation $outside [expr {$y - $y % $row}]
  $buffer setPlacementStatus PLACED
  puts "clock: [$macro getName] on clkbuf_macro_$index, driven like [$best getName] [format %.1f [ord::dbu_to_microns $best_distance]] um away"
  incr index
}

# clock nets with more than 45 ps at a load at the slow corner are split, since the builder
# leaves some buffers up to 100 um from their flops (117 ps of typical slew after routing)
set split_slew_limit 45.0
set split_group_diameter [ord::microns_to_dbu 14.0]
set split_near_distance [ord::microns_to_dbu 12.0]
set split_index 0

proc pin_centre {pin} {
  if {[get_property $pin is_port]} {
    set box [[lindex [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBPins] 0] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc insert_split_buffer {loads master x y} {
  global split_index
  lassign [core_box] core_x_min core_y_min core_x_max core_y_max
  set size [master_size $master]
  set x [expr {min(max([ord::dbu_to_microns $x], $core_x_min), $core_x_max - [lindex $size 0])}]
  set y [expr {min(max([ord::dbu_to_microns $y], $core_y_min), $core_y_max - [lindex $size 1])}]
  insert_buffer -load_pins $loads -buffer_cell $master -buffer_name clkbuf_split_$split_index \
    -net_name clknet_split_$split_index -location [list $x $y]
  incr split_index
}

# split passes, up to six
set_propagated_clock [all_clocks]
for {set pass 1} {$pass <= 6} {incr pass} {
  estimate_parasitics -placement
  set splits 0

  # drivers within the slew limit
  set drivers {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend drivers $source
    }
  }
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {![sta::is_clock $pin]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input ne "NULL" && [get_property [get_pins [$inst getName]/[[$input getMTerm] getName]] slew_max] > $split_slew_limit} continue
    lappend drivers $pin
  }

  foreach driver $drivers {
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
    set loads {}
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend loads $pin
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $split_slew_limit || [llength $loads] == 0} continue
    lassign [pin_centre $driver] driver_x driver_y

    if {[get_property $driver is_port]} {
      insert_split_buffer $loads BUFx12_ASAP7_75t_L $driver_x $driver_y
      incr splits
      puts [format "clock: pass %d, port %s at %.1f ps gets a buffer" $pass [get_full_name $driver] $worst]
      continue
    }

    # far loads grouped, farthest first
    set far {}
    foreach pin $loads {
      lassign [pin_centre $pin] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $split_near_distance} {
        lappend far [list $distance $x $y $pin]
      }
    }
    set far [lsort -real -decreasing -index 0 $far]
    set far_loads [llength $far]
    set groups 0
    while {[llength $far]} {
      lassign [lindex $far 0] - seed_x seed_y
      set pins {}
      set rest {}
      set sum_x 0.0
      set sum_y 0.0
      foreach item $far {
        lassign $item - x y pin
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $split_group_diameter} {
          lappend pins $pin
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        } else {
          lappend rest $item
        }
      }
      set far $rest
      set x [expr {round($sum_x / [llength $pins])}]
      set y [expr {round($sum_y / [llength $pins])}]
      if {[llength $pins] == 1} {
        set x [expr {round(($x + $driver_x) / 2.0)}]
        set y [expr {round(($y + $driver_y) / 2.0)}]
        set master [expr {[llength $loads] == 1 ? "BUFx12_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
      } else {
        set master [expr {[llength $pins] > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
      }
      insert_split_buffer $pins $master $x $y
      incr groups
    }
    incr splits $groups
    puts [format "clock: pass %d, %s at %.1f ps, %d far loads of %d in %d groups" $pass [get_full_name $net] $worst \
      $far_loads [llength $loads] $groups]
  }
  puts "clock: pass $pass, $splits buffers added"
  if {$splits == 0} break
}
