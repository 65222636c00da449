# kit
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set port_driver sg13g2_buf_4
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set thread_count 8

# synthesis
set core_period_ns 8.4746
set abc_load_ff 20
# Kogge-Stone adders: with the default carry chains the readout counters missed the cycle by 2 ns at placement
set synth_adder_map +/choices/kogge-stone.v
set synth_flop_dont_use {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}
set synth_logic_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_sighold
  sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_4 sg13g2_einvn_8 sg13g2_antennanp}
set synth_buffer {sg13g2_buf_2 A X}
set synth_buffer_pattern sg13g2_buf_*
set flop_pattern {^sg13g2_dfrbpq?_[0-9]+$}

# floorplan
set target_utilization 0.52
# outline at RTL freeze: 4:3 with the core at the utilization target for the frozen synthesis
set die_width_um 2430.72
set die_height_um 1825.74
# margins on the site and row grids, so that the die's midpoint lies on a Metal4 track
set core_margin_x 10.08
set core_margin_y 11.34
set site_width 0.48
set row_height 3.78
set corridor_width 60.0
set pin_channel_height 120.0
set macro_halo 10.0
set channel_mouth_depth 40.0
set channel_mouth_density 0.3
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_signal_layer Metal2
set max_signal_layer Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set track_pitch_x 0.48
set track_pitch_y 0.42

# scan
set scan_chain_count 8
set scan_flop_master {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set synchronizer_first_stage {*.meta*}
# the shift constraints time scan_in[2] and scan_out[2] on fabric_clk
set scan_fabric_clock hclk
set scan_fabric_chain 2

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 100.0
set strap_offset 20.0
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 30.0
set macro_strap_offset 10.0

# placement and repair
set resize_dont_use {sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_dfrbp_* sg13g2_sdfbbp_1
  sg13g2_sdfrbp_* sg13g2_dlh* sg13g2_dll*}
set place_density 0.60
set global_place_mode {-timing_driven}
set port_buffer sg13g2_buf_4
# the shortest delay cell left a scan output 0.007 ns short of shift hold at the fast corner
set scan_port_delay sg13g2_dlygate4sd3_1
set timing_derate 0.05

# spare cells
# 0.5% of the 58,642 synthesized cells is 293 spares; 15 clusters of 18 gates give 270 (0.46%): the centre one and
# 4, 4, 3 and 3 along the west, east, south and north arms at the pitch below. Every kind takes drive 2, the only
# drive that the subset keeps for and2, or2 and mux2.
set spare_kinds {nand2 sg13g2_nand2_2 4 nor2 sg13g2_nor2_2 4 and2 sg13g2_and2_2 2 or2 sg13g2_or2_2 2
  inv sg13g2_inv_2 3 mux2 sg13g2_mux2_2 1 buf sg13g2_buf_2 2}
set spare_arms {west 4 east 4 south 3 north 3}
set spare_cluster_pitch 250.0
set spare_cluster_rows 3
set spare_clearance 20.0
# the Liberty default fanout limit, which sign-off holds on every net of an IHP design
set spare_tie_fanout 8

# reports: group, path kind, from, to
set report_groups {
  worst max * *
  sram_read max macros *
  accumulate max u_accum* u_accum*
  multipliers max u_rotator* u_rotator*
  square_root max *sqrt* *sqrt*
  cordic max *cordic* *cordic*
  input_ports max inputs *
  output_ports max * outputs
}
