source flow/lib/kit.tcl
set block_dir $::env(BLOCK)
source flow/$block_dir/setup.tcl
set out_dir $::env(OUT_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads
suppress_message STA 1212

# corners
array set corner_files {slow SS typical TT fast FF}

proc read_kit {corners} {
  global corner_files
  foreach lef [kit_lefs] {
    read_lef $lef
  }
  foreach lef [block_lefs] {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat [kit_libs $corner_files($corner)] [block_libs $corner_files($corner)]] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    set corner_code $corner_files([lindex $corners 0])
    foreach lib [concat [kit_libs $corner_code] [block_libs $corner_code]] {
      read_liberty $lib
    }
  }
}

proc load_stage {odb corners} {
  read_kit $corners
  read_db $odb
}

# the main mode is timed with the scan controls free, so that shift paths get hold repair and the
# abstract keeps their arcs; paths from the static controls are not repaired
proc read_flow_constraints {} {
  global sdc_files scan_controls
  read_sdc [lindex $sdc_files 0]
  unset_case_analysis [get_ports $scan_controls]
  if {![info exists ::abstract_view]} {
    set_false_path -from [get_ports $scan_controls]
  }
}

proc set_kit_rc {} {
  global platform
  source $platform/setRC.tcl
}

proc apply_dont_use {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}

proc instances_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command compare_instance_names $found]
}

proc compare_instance_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc write_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb
}

proc report_stage_timing {name} {
  global out_dir
  set report $out_dir/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
  report_checks -path_delay min -group_path_count 5 >> $report
  report_tns >> $report
  report_wns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_design_area >> $report
  puts "$name: wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]]"
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
