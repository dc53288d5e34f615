source flow/lib/common.tcl
source flow/lib/built.tcl

load_built_stage $out_dir/6_eco.odb

# A few rows of the top run on under the partitions instead of being cut at
# them, so their stretches in the channels between partitions have no tap,
# and the fill there lay up to 609 um from one (run top-10, sign-off's taps
# check). Fill and decap cells farther than the tap distance from any tap in
# their row are taken out; no other cell stands there.
set block [ord::get_db_block]
set tap_x [dict create]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend tap_x $y $x
  }
}
set reach [expr {25 * [$block getDbUnitsPerMicron]}]
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set near 0
  if {[dict exists $tap_x $y]} {
    foreach tx [dict get $tap_x $y] {
      if {abs($tx - $x) <= $reach} {
        set near 1
        break
      }
    }
  }
  if {!$near} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "final: $removed fill and decap cells without a tap within 25 um taken out"
global_connect

write_stage 6_final
write_def $out_dir/6_final.def

set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $out_dir/6_final.v
