source /opt/signoff/sdc.tcl
if {![info exists clock_tree_built]} { set clock_tree_built 0 }

# core_clk
create_clock -name core_clk -period 8.4746 [get_ports clk]
set_clock_uncertainty -setup 0.255 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric_clk
create_clock -name fabric_clk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# functional mode
# scan and test inputs are held inactive outside the tester
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_in feeds only the scan data pins of the chain heads and has no function outside the tester
set_case_analysis 0 [get_ports {scan_in[*]}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drivers and loads
# a timing model is written without a driver on the clock ports, since it would enter every arc of the model
if {[info exists timing_model_view] && $timing_model_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [get_ports *]

# input stream
set core_outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay {*}$core_outside -max 3.4 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs

# output stream
set_output_delay {*}$core_outside -max 4.2 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# AHB-Lite
set fabric_outside [at_mean_arrival fabric_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_outside -max 9.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# resets
# rst_n is asynchronous and is retimed by u_core_reset, so only its delay to the synchronizer's two flops is bounded;
# the synchronized release is timed to every core register with recovery and removal
set core_reset_synchronizer [get_pins {u_core_reset.meta*/RESET_B u_core_reset.sync*/RESET_B}]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_synchronizer
# the bounded release into the synchronizer has no removal requirement against core_clk
set_false_path -hold -from [get_ports rst_n] -to $core_reset_synchronizer

# hresetn is released synchronously to hclk, as AHB requires, so it is timed like the other AHB-Lite inputs
set_input_delay {*}$fabric_outside -max 9.0 [get_ports hresetn]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports hresetn]

# core reset, core_clk to fabric_clk
set core_reset_release [get_cells {u_core_reset.sync$*}]
# the released core reset is sampled by u_core_ready_sync in fabric_clk, so only its delay is bounded
set_max_delay 8.0 -ignore_clock_latency -from $core_reset_release -to [get_clocks fabric_clk]
# the released core reset has no hold requirement in the asynchronous fabric_clk
set_false_path -hold -from $core_reset_release -to [get_clocks fabric_clk]

# register bridge, fabric_clk to core_clk
set bridge_request [get_cells {u_ahb_bridge.request$* u_ahb_bridge.register_*}]
# the request level is synchronized by u_request_sync and the held buses are read only after it, so the crossing is bounded by delay alone
set_max_delay 8.0 -ignore_clock_latency -from $bridge_request -to [get_clocks core_clk]
# request and held buses have no hold requirement in the asynchronous core_clk
set_false_path -hold -from $bridge_request -to [get_clocks core_clk]

# register bridge, core_clk to fabric_clk
set bridge_acknowledge [get_cells {u_ahb_bridge.acknowledge$* u_ahb_bridge.read_data*}]
# the acknowledge level is synchronized by u_acknowledge_sync and the held read data is read only after it, so the crossing is bounded by delay alone
set_max_delay 8.0 -ignore_clock_latency -from $bridge_acknowledge -to [get_clocks fabric_clk]
# acknowledge and held read data have no hold requirement in the asynchronous fabric_clk
set_false_path -hold -from $bridge_acknowledge -to [get_clocks fabric_clk]
