# Repair on the routed database with extracted parasitics. The fill makes way
# for new and resized cells, only those move, and only their nets are routed
# again.
source flow/lib/common.tcl
source flow/lib/built.tcl
source flow/lib/eco_cells.tcl
source flow/conntrack_top/clock_hold.tcl

load_built_stage $out_dir/5_route.odb
# Placement estimates first, so that the nets which the repair changes are
# timed on their Steiner trees and layer RC; the extracted parasitics then
# stand for every other net. Without them the changed nets fell back to wire
# load models (EST-0027), and on top-10 the repair's estimate of -117.7 ps
# setup came out at -300.3 ps once extracted, with hold buffers on paths from
# input ports.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_route.$corner_files($corner).spef
}
report_corners 6_eco_start

set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair is bounded here: on the top's present clock tree the library's
# unbounded repair did not finish its first pass, and the worst paths are
# the tree's, not the logic's.
global_route -start_incremental

# Each partition's clock comes through delay buffers (clkpad_*) ahead of its
# clock gate. The tree balanced them on the placement before legalization,
# and the partitions at the ends of the row, whose chains are longest, came
# out over 100 ps later than the rest (run top-10, clock tree stage). Pads are
# taken out of the latest partition's chain, one at a time, until every
# partition's clock pin lies within half a pad of the median at the slow
# corner.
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
  # the partition's pin, back through the chain to the clock gate, whose
  # clock input comes from the last pad
  set inst [[$pin_net getFirstOutput] getInst]
  while {![string match ICG* [[$inst getMaster] getName]]} {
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
set removed 0
for {set round 0} {$round < 200} {incr round} {
  set arrivals [partition_clock_arrivals]
  set sorted [lsort -real -stride 2 -index 1 $arrivals]
  set median [expr {([lindex $sorted 7] + [lindex $sorted 9]) / 2.0}]
  lassign [lrange $sorted end-1 end] latest latest_arrival
  if {$latest_arrival - $median < 12.0 || ![remove_gate_pad $latest]} break
  incr removed
}
dict for {name arrival} [partition_clock_arrivals] {
  puts [format "eco: %s clock pin at %.1f ps" $name $arrival]
}
puts "eco: $removed delay buffers taken out of the partitions' clock chains"

# The pads were taken out in the database, behind the estimator's back, and
# the repair refuses to start with nets left to update (EST-0104, top-11).
# Estimates again, then the extracted parasitics once more for every net that
# the layout still has.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_route.$corner_files($corner).spef
}
report_corners 6_eco_rebalanced

hold_clock_network
repair_design
if {![info exists ::env(ECO_DESIGN_ONLY)]} {
  # no buffer removal: merging two nets' global routes failed on the
  # partition's routed database (GRT-0703)
  repair_timing -setup -repair_tns 0 -max_iterations 100 -skip_last_gasp -skip_buffer_removal
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
  # On top-10's routed database 11,493 endpoints missed hold, and 2,374
  # buffers (3% of the cells) left -182.7 ps; the buffer limit ends the repair
  # with an error (RSZ-0060), which leaves what was inserted.
  if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -max_iterations 100} message]} {
    puts "eco: hold repair stopped: $message"
  }
  apply_dont_use
  # Slew and capacitance once more, on the hold buffers' nets: on top-10 a
  # scan input behind them saw 2.9 ns of slew at sign-off.
  repair_design
}
release_clock_network

# unchanged cells stay where they are, changed ones get a site of room
place_changed_cells $before

set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect

# nets of new, resized or moved cells lose their wires and are routed again
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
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

# Should the router stop on a pin without access point (DRT-1231), every
# signal wire is removed and the whole block is routed again along its guides.
if {[catch {detailed_route -output_drc $out_dir/6_eco.drc.rpt -verbose 1} message]} {
  puts "eco: detailed routing stopped ($message); every signal net is routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $out_dir/6_eco.drc.rpt -verbose 1
}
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
