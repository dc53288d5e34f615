# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# loads and drivers
set_load 4 [all_outputs]
# the abstract is written without drivers, because write_timing_model adds their delay to every arc
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set core_period [get_property [get_clocks clk_core] period]
set bus_period [get_property [get_clocks hclk] period]
set core_outside [at_mean_arrival clk_core]
set bus_outside [at_mean_arrival hclk]

# descriptors from the parser, north
set_input_delay {*}$core_outside -max 530 [get_ports {desc0_valid desc0_data* desc1_valid desc1_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {desc0_valid desc0_data* desc1_valid desc1_data*}]
set_output_delay {*}$core_outside -max 530 [get_ports {desc0_ready desc1_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {desc0_ready desc1_ready}]

# verdicts to the forwarding block, south
set_output_delay {*}$core_outside -max 470 [get_ports {verdict0_valid verdict0_data* verdict1_valid verdict1_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {verdict0_valid verdict0_data* verdict1_valid verdict1_data*}]
set_input_delay {*}$core_outside -max 470 [get_ports {verdict0_ready verdict1_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {verdict0_ready verdict1_ready}]

# evictions to the flow cache, east
set_output_delay {*}$core_outside -max 590 [get_ports {evict_valid evict_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {evict_valid evict_data*}]
set_input_delay {*}$core_outside -max 590 [get_ports evict_ready]
set_input_delay {*}$core_outside -min 0 [get_ports evict_ready]

# ahb-lite slave and alarm interrupt, west
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hready ahb_hwdata*}]
set_input_delay {*}$bus_outside -max 1250 $ahb_inputs
set_input_delay {*}$bus_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq_alarm}]
set_output_delay {*}$bus_outside -max 1100 $ahb_outputs
set_output_delay {*}$bus_outside -min 0 $ahb_outputs

# resets and power good are asynchronous, each synchronized where it lands;
# the bound keeps their wires within one core cycle
set_input_delay -clock clk_core 0 [get_ports {rst_core_n pwr_trk_good}]
set_input_delay -clock hclk 0 [get_ports hresetn]
set asynchronous_inputs [get_ports {rst_core_n hresetn pwr_trk_good}]
set_max_delay 1176 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# the regulator takes its enable asynchronously
set_output_delay -clock clk_core 0 [get_ports pwr_trk_en]
set_max_delay 1176 -ignore_clock_latency -to [get_ports pwr_trk_en]
set_false_path -hold -to [get_ports pwr_trk_en]

# the two clocks meet only in synchronized handshakes, whose data must settle
# within one core cycle
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# scan, chain 1 on hclk
set shift_budget [expr {($core_period - 35) / 2.0}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max $shift_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$bus_outside -max [expr {($bus_period - 75) / 2.0}] [get_ports {scan_in[1]}]
set_input_delay {*}$bus_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$bus_outside -max [expr {($bus_period - 75) / 2.0}] [get_ports {scan_out[1]}]
set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[1]}]
