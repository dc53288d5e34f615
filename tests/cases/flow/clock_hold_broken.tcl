# Bad case for the hold on the clock network during the top's repairs: a held
# cell whose master changes must fail the release. Run on the partition's
# placed database, with one port buffer's nets taken as clock nets.
source flow/lib/common.tcl
source flow/conntrack_top/clock_hold.tcl

load_stage $::env(CHECK_ODB) slow
set block [ord::get_db_block]
set buffer NULL
foreach inst [$block getInsts] {
  if {[regexp {^BUFx[0-9]+[a-z]*_ASAP7_75t_R$} [[$inst getMaster] getName]]} {
    set buffer $inst
    break
  }
}
if {$buffer eq "NULL"} {
  error "case: no buffer in the placed database"
}
[[$buffer findITerm A] getNet] setSigType CLOCK
[[$buffer findITerm Y] getNet] setSigType CLOCK
hold_clock_network
# what a repair that ignored the hold would do: the buffer to SLVT
$buffer setDoNotTouch 0
regsub {_R$} [[$buffer getMaster] getName] {_SL} faster
$buffer swapMaster [[ord::get_db] findMaster $faster]
release_clock_network
