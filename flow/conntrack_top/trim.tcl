source flow/conntrack_top/eco_route.tcl
source flow/conntrack_top/regions.tcl

# hold buffers that this last repair put in on paths within a margin of setup come out again, once
# placed and timed on their legal places, and hold is repaired again with that margin of setup
# kept. Top-27's last repair put two HB4xp67 in at +9.6 ps of setup on its estimates (1.1 fF in
# 89.0 ps); routed, they drove 4.8 fF in 149.7 ps, and setup ended at -89.6 ps
set hold_setup_margin 40.0
place_changed_cells $before
read_extracted
set short_buffers {}
set removed_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] || ![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} continue
  set slack [get_property [get_pins $name/Y] slack_max]
  if {$slack < $hold_setup_margin} {
    lappend short_buffers $name
    puts [format "trim: hold buffer %s at %.1f ps of setup on its legal place" $name $slack]
  }
}
if {[llength $short_buffers]} {
  # taken out in the database, since remove_buffers cannot merge two nets' global routes
  # (GRT-0703); the loads go back on the buffer's input net, which is routed again
  foreach name $short_buffers {
    set inst [$block findInst $name]
    set feed [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} {
      puts "trim: hold buffer $name drives a port and stays"
      continue
    }
    set loads {}
    foreach term [$output getITerms] {
      if {[$term getInst] ne $inst} {
        lappend loads $term
      }
    }
    foreach term $loads {
      $term disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach term $loads {
      $term connect $feed
    }
    dict set rewired_nets [$feed getName] $feed
    incr removed_buffers
  }
  read_extracted
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
  repair_timing -hold -hold_margin 10 -setup_margin $hold_setup_margin -max_buffer_percent 2
  apply_dont_use
}
puts [format "trim: %d hold buffers under %.1f ps of setup taken out; setup %.1f ps, hold %.1f ps" \
  $removed_buffers $hold_setup_margin [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# scan inputs short of hold get buffers of their own; top-22e's hold repair left -43.2 ps at
# u_alarm_sender.last_bucket[25]/SI, between the north strip's clock groups of two spine quarters,
# with 947 ps of setup slack. HB4xp67 takes about 34 ps at the fast corner and 80 ps at the slow one
set rewired_nets [dict merge $rewired_nets [pad_scan_hold 10.0 200.0 [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] 30.0 90.0]]

# then signal nets over 300 ps at a load on the extraction get a second driver (sign-off allows
# 320 ps); top-22e's last repair left 383 ps at the scan enables of 82 return-queue registers,
# whose 68-load net its repair had buffered on estimates
set rewired_nets [dict merge $rewired_nets [split_slow_signal_nets 300.0]]

# the last repair's nets across the partition row through a channel
source flow/conntrack_top/channels.tcl
set rewired_nets [dict merge $rewired_nets [channel_buffers BUFx6f_ASAP7_75t_R]]

join_unit_regions
