# the last repair times its changes on estimates, so timing is repaired once more on the layout's
# own extraction (partition-7 came out at -9.5 ps)
source flow/lib/common.tcl
source flow/lib/built.tcl
source flow/lib/eco_cells.tcl

proc read_extracted {} {
  global out_dir corner_files
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/6_eco.$corner_files($corner).spef
  }
}

load_built_stage $out_dir/6_eco.odb
read_extracted
report_corners 6_trim_start

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# hold cells on setup-critical paths
set trimmed [trim_hold_buffers 20.0 15.0]
set chosen {}
foreach name $trimmed {
  dict set chosen $name [get_property [get_cells $name] ref_name]
  replace_cell [get_cells $name] [lindex [dict get $before $name] 0]
}

# the incremental router sees only the final edits
remove_fillers
global_route -start_incremental
dict for {name master} $chosen {
  replace_cell [get_cells $name] $master
}
read_extracted

# sizing only, no new buffers
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_iterations 100
puts [format "trim: setup at the slow corner %.1f ps after sizing" [sta::worst_slack -max -corner slow]]

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
apply_dont_use

# the block's own edits on the extraction; nets that they rewire are routed again
set rewired_nets {}
if {[file exists flow/$block_dir/trim.tcl]} {
  source flow/$block_dir/trim.tcl
}

# changed cells placed and routed
place_changed_cells $before

set changed_nets {}
foreach inst [$block getInsts] {
  if {[unchanged $before $inst]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
dict for {name net} $rewired_nets {
  dict set changed_nets $name $net
}
puts "trim: [dict size $changed_nets] nets of changed cells routed again"
global_route -end_incremental

# fill and decap
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect

if {[dict size $changed_nets]} {
  eco_detailed_route $out_dir/6_trim.drc.rpt $out_dir/logs/trim.log
}

set markers 0
if {[file exists $out_dir/6_trim.drc.rpt]} {
  set channel [open $out_dir/6_trim.drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "6_trim: [llength $trimmed] hold cells made faster, [dict size $changed_nets] nets routed again, $markers router violations"
write_stage 6_trim
