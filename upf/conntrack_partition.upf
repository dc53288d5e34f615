upf_version 2.1

# supplies
create_supply_port VDD_TRK -direction in
create_supply_port VSS -direction in
create_supply_net VDD_TRK
create_supply_net VSS
connect_supply_net VDD_TRK -ports VDD_TRK
connect_supply_net VSS -ports VSS
create_supply_set SS_TRK -function {power VDD_TRK} -function {ground VSS}

# domain
load_upf upf/conntrack_partition_domains.upf
create_power_domain PD_TRK -update -supply {primary SS_TRK}

# the board's regulator switches VDD_TRK, so the block has no switch, and it has no retention,
# since the tables are cleared at every power-up

# power states
add_power_state SS_TRK \
  -state {ON -supply_expr {power == `{FULL_ON, 0.63, 0.70, 0.77} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state {OFF -supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}
add_power_state PD_TRK \
  -state {ON -logic_expr {SS_TRK == ON}} \
  -state {OFF -logic_expr {SS_TRK == OFF}}

# power state table
add_port_state VDD_TRK -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GROUND 0.0}
create_pst PST_PARTITION -supplies {VDD_TRK VSS}
add_pst_state DOMAIN_ON -pst PST_PARTITION -state {ON GROUND}
add_pst_state DOMAIN_OFF -pst PST_PARTITION -state {OFF GROUND}
