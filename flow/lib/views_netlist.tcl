source flow/lib/common.tcl

read_db $::env(VIEW_SOURCE)

# instances with supply pins
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    lappend physical_only [$master getName]
  }
}
write_verilog -include_pwr_gnd -remove_cells [lsort -unique $physical_only] $::env(VIEW_FILE)
