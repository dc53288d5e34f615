set design conntrack_partition
set black_boxes {}
package require json
set rtl_files [dict get [json::json2dict [read [open designs/$design.json]]] files]
set sdc_files {
  constraints/conntrack_partition/func.sdc
  constraints/conntrack_partition/scan_shift.sdc
}
set scan_controls {scan_en test_mode}
set supply_nets {VDD_TRK VSS}

proc block_lefs {} {
  return {}
}

proc block_libs {corner} {
  return {}
}

# synthesis
set clock_period 1176
set clock_gate_min_flops 4

# floorplan for 52% utilization
set die_area {0 0 190.08 159.84}
set core_area {2.16 2.16 187.92 157.68}
set south_band 45.90
set macro_halo {1.08 1.08}
set pin_layers {M4 M5}
set target_utilization 52

# routing
set min_routing_layer M2
set max_routing_layer M6
set place_density 0.60
set place_options -routability_driven

# scan: one chain through every flop
set scan_chains {{scan_in scan_out clk_core}}
set scan_avoid_last {}

# floorplan check targets
set pin_sides {
  top {clk_core rst_trk_n req0_* req1_* req_credit cfg_* scan_in scan_en test_mode}
  bottom {verdict_* evict_* alarm_* idle scan_out}
}
set facing_pairs {fakeram_256x128 10 14}
set macro_orientations {fakeram7_256x32 {R0 MY}}
set utilization_tolerance 1
set scan_passages {}
set supply_grid_layers {M1 M2 M5 M6}
