source /opt/signoff/sdc.tcl
if {![info exists clock_tree_built]} { set clock_tree_built 0 }

# core_clk from the tester
create_clock -name core_clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 1.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric_clk from the tester
create_clock -name fabric_clk -period 50.0 [get_ports hclk]
set_clock_uncertainty -setup 1.5 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# scan shift mode
# the tester holds the test inputs for the whole shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# tester ports on core_clk
set core_outside [at_mean_arrival core_clk]
# chain 2 holds the fabric_clk registers and is stitched to its own port pair, timed with the AHB-Lite ports
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready scan_in[0] scan_in[1]
  scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser scan_out[0] scan_out[1]
  scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 20.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 20.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# tester ports on fabric_clk
set fabric_outside [at_mean_arrival fabric_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready
  scan_in[2]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[2]}]
set_input_delay {*}$fabric_outside -max 20.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 20.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# resets
# in test mode rst_n and hresetn reach the registers directly and change only between shifts, so only their delay is bounded
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# the bounded reset has no hold requirement against either clock
set_false_path -hold -from [get_ports {rst_n hresetn}]

# register bridge, fabric_clk to core_clk
set bridge_request [get_cells {u_ahb_bridge.request$* u_ahb_bridge.register_*}]
# functional crossing paths keep the bound of the functional mode, and no chain links the two clocks
# the bound ends at registers, so that a chain's last flop keeps the scan_out budget
set_max_delay 8.0 -ignore_clock_latency -from $bridge_request -to [all_registers -clock core_clk]
# request and held buses have no hold requirement in the other clock, at its registers and at the register
# groups' clock-gate enables, which scan_en holds open in shift; scan_out keeps its hold check
set_false_path -hold -from $bridge_request -to [concat [all_registers -clock core_clk] [get_pins {u_regs.*/GATE}]]

# register bridge, core_clk to fabric_clk
set bridge_acknowledge [get_cells {u_ahb_bridge.acknowledge$* u_ahb_bridge.read_data*}]
# functional crossing paths keep the bound of the functional mode, and no chain links the two clocks
# the bound ends at registers, so that a chain's last flop keeps the scan_out budget
set_max_delay 8.0 -ignore_clock_latency -from $bridge_acknowledge -to [all_registers -clock fabric_clk]
# acknowledge and held read data have no hold requirement in the other clock
set_false_path -hold -from $bridge_acknowledge -to [all_registers -clock fabric_clk]
