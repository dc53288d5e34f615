source flow/lib/common.tcl
source flow/lib/built.tcl
source flow/lib/eco_cells.tcl

load_built_stage $out_dir/5_route.odb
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
# the fillers go behind the estimator's back, and the repair refuses to start with nets left to
# update (EST-0104), so estimates and parasitics are read again
proc retime {} {
  global out_dir corner_files
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/5_route.$corner_files($corner).spef
  }
}
retime

# clock nets over 63.2 ps at a load at the slow corner get a second driver, since sign-off's
# 60 ps holds at the typical corner, where slew was at most 0.95 of the slow one. A limit of
# 50 ps split 9 nets and cost setup (partition-6).
set rewired_nets [split_slow_clock_nets 63.2]
retime

# timing repair
repair_design
# no buffer removal: merging the routes of two nets fails on the routed database (GRT-0703)
repair_timing -setup -setup_margin 20 -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
apply_dont_use

# hold repair left HB4xp67 cells on setup-critical paths (-9.5 ps on partition-7), so they get
# faster masters
trim_hold_buffers 20.0 15.0

# legal places for changed cells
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

# pin access retries (DRT-1231)
eco_detailed_route $out_dir/6_eco.drc.rpt $out_dir/logs/eco.log
set markers 0
if {[file exists $out_dir/6_eco.drc.rpt]} {
  set channel [open $out_dir/6_eco.drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "6_eco: $markers router violations"
write_stage 6_eco
