# the strips run on the always-on rail, the partitions on the switched one
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD_TRK -inst_pattern {u_partition_.*} -pin_pattern {^VDD_TRK$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS -secondary_power VDD_TRK

# strips: rails on M1 and M2, straps on M5 to M9
define_pdn_grid -name strips -voltage_domains Core
add_pdn_stripe -grid strips -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid strips -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid strips -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid strips -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid strips -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid strips -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid strips -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0 -nets {VDD VSS}
add_pdn_connect -grid strips -layers {M1 M2}
add_pdn_connect -grid strips -layers {M2 M5}
add_pdn_connect -grid strips -layers {M5 M6}
add_pdn_connect -grid strips -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid strips -layers {M7 M8}
add_pdn_connect -grid strips -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: M7 straps on their M6 pins, M8 and M9 above, switched rail only;
# the grids reach half across the channels, so that the eight form one mesh
set half_gap [expr {$partition_gap / 2.0}]
define_pdn_grid -name partitions -macro -cells conntrack_partition -voltage_domains Core \
  -halo [list $half_gap 0 $half_gap 0]
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0 -nets {VDD_TRK VSS}
add_pdn_stripe -grid partitions -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0 -nets {VDD_TRK VSS}
add_pdn_stripe -grid partitions -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0 -nets {VDD_TRK VSS}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# pins on the M9 straps, where the bumps land
pins_on_straps {VDD VDD_TRK VSS} M9
