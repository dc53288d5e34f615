source flow/lib/kit.tcl

# SLVT share of the standard cells
set ceiling 28.0
foreach lef [kit_lefs] {
  read_lef $lef
}
if {[info exists ::env(CHECK_NETLIST)]} {
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
} else {
  read_db $::env(CHECK_ODB)
}

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "check_vt_share: FAIL no standard cells found"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $ceiling ? "pass" : "FAIL"}]
puts "check_vt_share: $verdict SLVT [format %.1f $share]% ($slvt of $cells cells), ceiling $ceiling%"
exit [expr {$share > $ceiling}]
