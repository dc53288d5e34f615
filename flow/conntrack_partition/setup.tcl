set design conntrack_partition
set black_boxes {}
if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
} else {
  set rtl_files [concat [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/partition/*.sv]]]
}

# synthesis
set clock_period 1176
set clock_gate_min_flops 4
