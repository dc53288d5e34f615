upf_version 2.1

# supplies
create_supply_port VDD -direction in
create_supply_port VDD_TRK -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_TRK
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_TRK -ports VDD_TRK
connect_supply_net VSS -ports VSS
create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_TRK -function {power VDD_TRK} -function {ground VSS}

# domains and clamps
load_upf upf/conntrack_top_domains.upf
create_power_domain PD_TOP -update -supply {primary SS_AON}

foreach partition {0 1 2 3 4 5 6 7} {
  set instance u_partition_$partition
  create_power_domain PD_TRK_$partition -update -supply {primary SS_TRK}

  # supply pins of the hardened partition
  connect_supply_net VDD_TRK -ports $instance/VDD_TRK
  connect_supply_net VSS -ports $instance/VSS

  # clamps on the always-on rail
  set_isolation iso_north_$partition -domain PD_TRK_$partition -update \
    -isolation_supply SS_AON -elements [list $instance/req_credit]
  set_isolation iso_south_$partition -domain PD_TRK_$partition -update \
    -isolation_supply SS_AON \
    -elements [list $instance/verdict_valid $instance/verdict_data \
                    $instance/evict_valid $instance/evict_data \
                    $instance/alarm_valid $instance/alarm_bucket \
                    $instance/idle $instance/scan_out]
}

# the board's regulator switches VDD_TRK on pwr_trk_en, so the design has no switch, and it has
# no retention, since the partitions clear their tables at every power-up

# power states
add_power_state SS_AON \
  -state {ON -supply_expr {power == `{FULL_ON, 0.63, 0.70, 0.77} && ground == `{FULL_ON, 0.0}} -simstate NORMAL}
add_power_state SS_TRK \
  -state {ON -supply_expr {power == `{FULL_ON, 0.63, 0.70, 0.77} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state {OFF -supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}
add_power_state PD_TOP \
  -state {ON -logic_expr {SS_AON == ON}}
foreach partition {0 1 2 3 4 5 6 7} {
  add_power_state PD_TRK_$partition \
    -state {ON -logic_expr {SS_TRK == ON}} \
    -state {OFF -logic_expr {SS_TRK == OFF}}
}

# power state table
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_TRK -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GROUND 0.0}
create_pst PST_TOP -supplies {VDD VDD_TRK VSS}
add_pst_state DOMAIN_ON -pst PST_TOP -state {ON ON GROUND}
add_pst_state DOMAIN_OFF -pst PST_TOP -state {ON OFF GROUND}
