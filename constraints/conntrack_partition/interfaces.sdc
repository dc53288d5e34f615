# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# loads and drivers
set_load 4 [all_outputs]
# the abstract is written without drivers, because write_timing_model adds their delay to every arc
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# every port path runs between a register of the partition and the register
# beside it in the top strip, so each side gets half of the cycle after uncertainty
set period [get_property [get_clocks clk_core] period]
set budget [expr {($period - 35) / 2.0}]
set outside [at_mean_arrival clk_core]

# north strip ports
set north_inputs [get_ports {req0_* req1_* cfg_* rst_trk_n}]
set_input_delay {*}$outside -max $budget $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max $budget [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# south strip ports
set south_outputs [get_ports {verdict_valid verdict_data* evict_valid evict_data* alarm_* idle}]
set_output_delay {*}$outside -max $budget $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
set south_inputs [get_ports {verdict_credit evict_credit}]
set_input_delay {*}$outside -max $budget $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

# scan
set scan_inputs [get_ports {scan_in scan_en test_mode}]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
