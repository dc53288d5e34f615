# the strips run on the always-on rail, the partitions on the switched one
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD_TRK -inst_pattern {u_partition_.*} -pin_pattern {^VDD_TRK$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS -secondary_power VDD_TRK

# strips and channels: rails on M1 and M2, straps on M5 to M9
set strap_pitch 10.8
define_pdn_grid -name strips -voltage_domains Core
add_pdn_stripe -grid strips -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid strips -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid strips -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid strips -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid strips -layer M7 -width 0.544 -spacing 0.48 -pitch $strap_pitch -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid strips -layer M8 -width 1.6 -spacing 1.6 -pitch $strap_pitch -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid strips -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0 -nets {VDD VSS}
add_pdn_connect -grid strips -layers {M1 M2}
add_pdn_connect -grid strips -layers {M2 M5}
add_pdn_connect -grid strips -layers {M5 M6}
add_pdn_connect -grid strips -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid strips -layers {M7 M8}
add_pdn_connect -grid strips -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: M7 straps on their M6 pins, M8 and M9 above, switched rail and
# ground. On M8 the ground straps lie in line with the strips' ground straps in
# the channels and the switched rail between the strips' straps, so that
# bridges across the channels join the grounds and meet no other net.
set partition_offset 5.2
define_pdn_grid -name partitions -macro -cells conntrack_partition -voltage_domains Core -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.48 -pitch $strap_pitch -offset 2.0 -nets {VDD_TRK VSS}
add_pdn_stripe -grid partitions -layer M8 -width 1.6 -spacing 1.6 -pitch $strap_pitch -offset $partition_offset \
  -nets {VSS VDD_TRK}
add_pdn_stripe -grid partitions -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0 -nets {VDD_TRK VSS}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# M8 straps across the channels: the eight grids form one mesh
bridge_strap_gaps VDD_TRK M8 20
bridge_strap_gaps VSS M8 20

# pins on the M9 straps, where the bumps land
pins_on_straps {VDD VDD_TRK VSS} M9
