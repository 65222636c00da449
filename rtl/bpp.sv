module bpp #(
  parameter int CORDIC_STAGES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // input stream
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  // output stream
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic fabric_rst_n;

  bpp_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  bpp_reset_sync u_fabric_reset (
    .clk      (hclk),
    .rst_n    (hresetn),
    .test_mode(test_mode),
    .rst_n_out(fabric_rst_n)
  );

  // register bridge and registers
  logic         register_access;
  logic         register_write;
  logic [9:0]   register_address;
  logic [31:0]  register_write_data;
  logic [31:0]  register_read_data;
  logic         cfg_run;
  logic [7:0]   cfg_pitch;
  logic [7:0]   cfg_foot_lo0;
  logic [7:0]   cfg_foot_hi0;
  logic [7:0]   cfg_slope_lo;
  logic [7:0]   cfg_slope_hi;
  logic [15:0]  cfg_phase_rate;
  logic [4:0]   cfg_read_shift;
  logic [511:0] cfg_coef;
  logic         set_load;
  logic         set_changed;
  logic         set_staged;
  logic         resync_request;
  logic         status_resync;
  logic         status_init;
  logic         status_walk;
  logic         status_clear;
  logic [1:0]   status_held;
  logic         count_update;
  logic         count_bubble;
  logic         count_ping;
  logic         count_malformed;
  logic         readout_busy;
  logic         readout_done;
  logic [31:0]  readout_length;

  bpp_ahb_bridge u_ahb_bridge (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .fabric_rst_n       (fabric_rst_n),
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_enable        (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .register_access    (register_access),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_write_data(register_write_data),
    .register_read_data (register_read_data)
  );

  bpp_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_enable        (scan_en),
    .register_access    (register_access),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_write_data(register_write_data),
    .register_read_data (register_read_data),
    .cfg_run            (cfg_run),
    .cfg_pitch          (cfg_pitch),
    .cfg_foot_lo0       (cfg_foot_lo0),
    .cfg_foot_hi0       (cfg_foot_hi0),
    .cfg_slope_lo       (cfg_slope_lo),
    .cfg_slope_hi       (cfg_slope_hi),
    .cfg_phase_rate     (cfg_phase_rate),
    .cfg_read_shift     (cfg_read_shift),
    .cfg_coef           (cfg_coef),
    .set_load           (set_load),
    .set_changed        (set_changed),
    .set_staged         (set_staged),
    .resync_request     (resync_request),
    .status_resync      (status_resync),
    .status_init        (status_init | status_clear),
    .status_walk        (status_walk),
    .status_readout     (readout_busy),
    .status_held        (status_held),
    .count_update       (count_update),
    .count_bubble       (count_bubble),
    .count_ping         (count_ping),
    .count_malformed    (count_malformed),
    .readout_done       (readout_done),
    .readout_length     (readout_length)
  );

  // input stream and segment memories
  logic        segment_write_even;
  logic        segment_write_odd;
  logic [8:0]  segment_write_address;
  logic [31:0] segment_write_data0;
  logic [31:0] segment_write_data1;
  logic        ping_valid;
  logic        ping_ready;
  logic [11:0] ping_px;
  logic [11:0] ping_py;
  logic [10:0] ping_h0;
  logic [10:0] ping_h1;
  logic [6:0]  ping_centre;
  logic [4:0]  ping_row_first;
  logic [4:0]  ping_row_last;
  logic        ping_last;
  logic        ping_half;
  logic        ping_dropped;
  logic        release_valid;
  logic        release_half;

  bpp_ingest u_ingest (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_enable          (scan_en),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tlast         (s_axis_tlast),
    .segment_write_even   (segment_write_even),
    .segment_write_odd    (segment_write_odd),
    .segment_write_address(segment_write_address),
    .segment_write_data0  (segment_write_data0),
    .segment_write_data1  (segment_write_data1),
    .ping_valid           (ping_valid),
    .ping_ready           (ping_ready),
    .ping_px              (ping_px),
    .ping_py              (ping_py),
    .ping_h0              (ping_h0),
    .ping_h1              (ping_h1),
    .ping_centre          (ping_centre),
    .ping_row_first       (ping_row_first),
    .ping_row_last        (ping_row_last),
    .ping_last            (ping_last),
    .ping_half            (ping_half),
    .ping_dropped         (ping_dropped),
    .release_valid        (release_valid),
    .release_half         (release_half),
    .status_held          (status_held),
    .count_malformed      (count_malformed)
  );

  logic        seg0_even_read_enable;
  logic [8:0]  seg0_even_read_address;
  logic [31:0] seg0_even_read_data;
  logic        seg0_odd_read_enable;
  logic [8:0]  seg0_odd_read_address;
  logic [31:0] seg0_odd_read_data;
  logic        seg1_even_read_enable;
  logic [8:0]  seg1_even_read_address;
  logic [31:0] seg1_even_read_data;
  logic        seg1_odd_read_enable;
  logic [8:0]  seg1_odd_read_address;
  logic [31:0] seg1_odd_read_data;

  bpp_sram_2p512x32 u_seg0_even (
    .clk          (clk),
    .write_enable (segment_write_even),
    .write_address(segment_write_address),
    .write_data   (segment_write_data0),
    .read_enable  (seg0_even_read_enable),
    .read_address (seg0_even_read_address),
    .read_data    (seg0_even_read_data)
  );

  bpp_sram_2p512x32 u_seg0_odd (
    .clk          (clk),
    .write_enable (segment_write_odd),
    .write_address(segment_write_address),
    .write_data   (segment_write_data0),
    .read_enable  (seg0_odd_read_enable),
    .read_address (seg0_odd_read_address),
    .read_data    (seg0_odd_read_data)
  );

  bpp_sram_2p512x32 u_seg1_even (
    .clk          (clk),
    .write_enable (segment_write_even),
    .write_address(segment_write_address),
    .write_data   (segment_write_data1),
    .read_enable  (seg1_even_read_enable),
    .read_address (seg1_even_read_address),
    .read_data    (seg1_even_read_data)
  );

  bpp_sram_2p512x32 u_seg1_odd (
    .clk          (clk),
    .write_enable (segment_write_odd),
    .write_address(segment_write_address),
    .write_data   (segment_write_data1),
    .read_enable  (seg1_odd_read_enable),
    .read_address (seg1_odd_read_address),
    .read_data    (seg1_odd_read_data)
  );

  // footprint walker
  logic        accum_init0;
  logic        accum_init1;
  logic        clear_request;
  logic        readout_drained;
  logic        tile_done;
  logic [22:0] distance_square;
  logic        distance_far;
  logic [21:0] height0_square;
  logic [21:0] height1_square;
  logic        segment_valid;
  logic        segment_half;
  logic        update_valid;
  logic        update_bank;
  logic [8:0]  update_word;
  logic [1:0]  update_forward;

  assign status_init = accum_init0 | accum_init1;

  bpp_walker u_walker (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ping_valid     (ping_valid),
    .ping_ready     (ping_ready),
    .ping_px        (ping_px),
    .ping_py        (ping_py),
    .ping_h0        (ping_h0),
    .ping_h1        (ping_h1),
    .ping_centre    (ping_centre),
    .ping_row_first (ping_row_first),
    .ping_row_last  (ping_row_last),
    .ping_last      (ping_last),
    .ping_half      (ping_half),
    .ping_dropped   (ping_dropped),
    .release_valid  (release_valid),
    .release_half   (release_half),
    .cfg_run        (cfg_run),
    .cfg_pitch      (cfg_pitch),
    .cfg_foot_lo0   (cfg_foot_lo0),
    .cfg_foot_hi0   (cfg_foot_hi0),
    .cfg_slope_lo   (cfg_slope_lo),
    .cfg_slope_hi   (cfg_slope_hi),
    .status_init    (status_init),
    .readout_busy   (readout_busy),
    .readout_drained(readout_drained),
    .count_update   (count_update),
    .count_bubble   (count_bubble),
    .count_ping     (count_ping),
    .status_walk    (status_walk),
    .status_clear   (status_clear),
    .tile_done      (tile_done),
    .set_changed    (set_changed),
    .set_staged     (set_staged),
    .set_load       (set_load),
    .resync_request (resync_request),
    .status_resync  (status_resync),
    .clear_request  (clear_request),
    .distance_square(distance_square),
    .distance_far   (distance_far),
    .height0_square (height0_square),
    .height1_square (height1_square),
    .segment_valid  (segment_valid),
    .segment_half   (segment_half),
    .update_valid   (update_valid),
    .update_bank    (update_bank),
    .update_word    (update_word),
    .update_forward (update_forward)
  );

  // channel pipelines stop during readout
  logic pipeline_enable;
  logic channel0_clk;
  logic channel1_clk;

  bpp_clock_gate u_channel0_gate (
    .clk        (clk),
    .enable     (pipeline_enable),
    .scan_enable(scan_en),
    .gated_clk  (channel0_clk)
  );

  bpp_clock_gate u_channel1_gate (
    .clk        (clk),
    .enable     (pipeline_enable),
    .scan_enable(scan_en),
    .gated_clk  (channel1_clk)
  );

  // channel 0
  logic [8:0]         sample0_index;
  logic [5:0]         sample0_weight;
  logic               sample0_outside;
  logic [11:0]        phase0;
  logic signed [15:0] sample0_i;
  logic signed [15:0] sample0_q;
  logic signed [16:0] sample0_sum;
  logic signed [19:0] contribution0_i;
  logic signed [19:0] contribution0_q;

  bpp_range u_range0 (
    .clk            (channel0_clk),
    .distance_square(distance_square),
    .distance_far   (distance_far),
    .height_square  (height0_square),
    .phase_rate     (cfg_phase_rate),
    .sample_index   (sample0_index),
    .sample_weight  (sample0_weight),
    .sample_outside (sample0_outside),
    .phase          (phase0)
  );

  bpp_interp u_interp0 (
    .clk              (channel0_clk),
    .segment_valid    (segment_valid),
    .segment_half     (segment_half),
    .sample_index     (sample0_index),
    .sample_weight    (sample0_weight),
    .sample_outside   (sample0_outside),
    .even_read_enable (seg0_even_read_enable),
    .even_read_address(seg0_even_read_address),
    .even_read_data   (seg0_even_read_data),
    .odd_read_enable  (seg0_odd_read_enable),
    .odd_read_address (seg0_odd_read_address),
    .odd_read_data    (seg0_odd_read_data),
    .sample_i         (sample0_i),
    .sample_q         (sample0_q),
    .sample_sum       (sample0_sum)
  );

  bpp_rotator u_rotator0 (
    .clk           (channel0_clk),
    .phase         (phase0),
    .sample_i      (sample0_i),
    .sample_q      (sample0_q),
    .sample_sum    (sample0_sum),
    .contribution_i(contribution0_i),
    .contribution_q(contribution0_q)
  );

  // channel 1
  logic [8:0]         sample1_index;
  logic [5:0]         sample1_weight;
  logic               sample1_outside;
  logic [11:0]        phase1;
  logic signed [15:0] sample1_i;
  logic signed [15:0] sample1_q;
  logic signed [16:0] sample1_sum;
  logic signed [19:0] contribution1_i;
  logic signed [19:0] contribution1_q;

  bpp_range u_range1 (
    .clk            (channel1_clk),
    .distance_square(distance_square),
    .distance_far   (distance_far),
    .height_square  (height1_square),
    .phase_rate     (cfg_phase_rate),
    .sample_index   (sample1_index),
    .sample_weight  (sample1_weight),
    .sample_outside (sample1_outside),
    .phase          (phase1)
  );

  bpp_interp u_interp1 (
    .clk              (channel1_clk),
    .segment_valid    (segment_valid),
    .segment_half     (segment_half),
    .sample_index     (sample1_index),
    .sample_weight    (sample1_weight),
    .sample_outside   (sample1_outside),
    .even_read_enable (seg1_even_read_enable),
    .even_read_address(seg1_even_read_address),
    .even_read_data   (seg1_even_read_data),
    .odd_read_enable  (seg1_odd_read_enable),
    .odd_read_address (seg1_odd_read_address),
    .odd_read_data    (seg1_odd_read_data),
    .sample_i         (sample1_i),
    .sample_q         (sample1_q),
    .sample_sum       (sample1_sum)
  );

  bpp_rotator u_rotator1 (
    .clk           (channel1_clk),
    .phase         (phase1),
    .sample_i      (sample1_i),
    .sample_q      (sample1_q),
    .sample_sum    (sample1_sum),
    .contribution_i(contribution1_i),
    .contribution_q(contribution1_q)
  );

  // tile accumulators and memories
  logic         readout_valid;
  logic [9:0]   readout_pixel;
  logic         readout_clear;
  logic [63:0]  readout_data0;
  logic [63:0]  readout_data1;
  logic         clear_pending0;
  logic         clear_pending1;
  logic         tile0_even_enable;
  logic         tile0_even_write_enable;
  logic [8:0]   tile0_even_address;
  logic [63:0]  tile0_even_write_data;
  logic [63:0]  tile0_even_read_data;
  logic         tile0_odd_enable;
  logic         tile0_odd_write_enable;
  logic [8:0]   tile0_odd_address;
  logic [63:0]  tile0_odd_write_data;
  logic [63:0]  tile0_odd_read_data;
  logic         tile1_even_enable;
  logic         tile1_even_write_enable;
  logic [8:0]   tile1_even_address;
  logic [63:0]  tile1_even_write_data;
  logic [63:0]  tile1_even_read_data;
  logic         tile1_odd_enable;
  logic         tile1_odd_write_enable;
  logic [8:0]   tile1_odd_address;
  logic [63:0]  tile1_odd_write_data;
  logic [63:0]  tile1_odd_read_data;

  bpp_accum u_accum0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .update_valid     (update_valid),
    .update_bank      (update_bank),
    .update_word      (update_word),
    .update_forward   (update_forward),
    .contribution_i   (contribution0_i),
    .contribution_q   (contribution0_q),
    .readout_valid    (readout_valid),
    .readout_pixel    (readout_pixel),
    .readout_clear    (readout_clear),
    .readout_data     (readout_data0),
    .clear_pending    (clear_pending0),
    .clear_request    (clear_request),
    .status_init      (accum_init0),
    .even_enable      (tile0_even_enable),
    .even_write_enable(tile0_even_write_enable),
    .even_address     (tile0_even_address),
    .even_write_data  (tile0_even_write_data),
    .even_read_data   (tile0_even_read_data),
    .odd_enable       (tile0_odd_enable),
    .odd_write_enable (tile0_odd_write_enable),
    .odd_address      (tile0_odd_address),
    .odd_write_data   (tile0_odd_write_data),
    .odd_read_data    (tile0_odd_read_data)
  );

  bpp_accum u_accum1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .update_valid     (update_valid),
    .update_bank      (update_bank),
    .update_word      (update_word),
    .update_forward   (update_forward),
    .contribution_i   (contribution1_i),
    .contribution_q   (contribution1_q),
    .readout_valid    (readout_valid),
    .readout_pixel    (readout_pixel),
    .readout_clear    (readout_clear),
    .readout_data     (readout_data1),
    .clear_pending    (clear_pending1),
    .clear_request    (clear_request),
    .status_init      (accum_init1),
    .even_enable      (tile1_even_enable),
    .even_write_enable(tile1_even_write_enable),
    .even_address     (tile1_even_address),
    .even_write_data  (tile1_even_write_data),
    .even_read_data   (tile1_even_read_data),
    .odd_enable       (tile1_odd_enable),
    .odd_write_enable (tile1_odd_write_enable),
    .odd_address      (tile1_odd_address),
    .odd_write_data   (tile1_odd_write_data),
    .odd_read_data    (tile1_odd_read_data)
  );

  bpp_sram_1p512x64 u_tile0_even (
    .clk         (clk),
    .enable      (tile0_even_enable),
    .write_enable(tile0_even_write_enable),
    .address     (tile0_even_address),
    .write_data  (tile0_even_write_data),
    .read_data   (tile0_even_read_data)
  );

  bpp_sram_1p512x64 u_tile0_odd (
    .clk         (clk),
    .enable      (tile0_odd_enable),
    .write_enable(tile0_odd_write_enable),
    .address     (tile0_odd_address),
    .write_data  (tile0_odd_write_data),
    .read_data   (tile0_odd_read_data)
  );

  bpp_sram_1p512x64 u_tile1_even (
    .clk         (clk),
    .enable      (tile1_even_enable),
    .write_enable(tile1_even_write_enable),
    .address     (tile1_even_address),
    .write_data  (tile1_even_write_data),
    .read_data   (tile1_even_read_data)
  );

  bpp_sram_1p512x64 u_tile1_odd (
    .clk         (clk),
    .enable      (tile1_odd_enable),
    .write_enable(tile1_odd_write_enable),
    .address     (tile1_odd_address),
    .write_data  (tile1_odd_write_data),
    .read_data   (tile1_odd_read_data)
  );

  // interferometry readout and output stream
  // the slice holds every pixel of a read-to-beat round trip, 23 cycles at 12 stages, above the level
  // at which reads stop, so that a sink that returns after a long stall finds no bubble
  localparam int OUTPUT_DEPTH = 26;
  localparam int LEVEL_BITS   = $clog2(OUTPUT_DEPTH + 1);

  logic [LEVEL_BITS-1:0] output_level;
  logic        pixel_valid;
  logic [31:0] pixel_data;
  logic        pixel_user;
  logic        pixel_last;

  bpp_interf #(
    .CORDIC_STAGES(CORDIC_STAGES),
    .OUTPUT_DEPTH (OUTPUT_DEPTH)
  ) u_interf (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_enable    (scan_en),
    .tile_done      (tile_done),
    .readout_busy   (readout_busy),
    .readout_drained(readout_drained),
    .pipeline_enable(pipeline_enable),
    .readout_done   (readout_done),
    .readout_length (readout_length),
    .readout_valid  (readout_valid),
    .readout_pixel  (readout_pixel),
    .readout_clear  (readout_clear),
    .readout_data0  (readout_data0),
    .readout_data1  (readout_data1),
    .clear_pending0 (clear_pending0),
    .clear_pending1 (clear_pending1),
    .cfg_read_shift (cfg_read_shift),
    .cfg_coef       (cfg_coef),
    .output_level   (output_level),
    .pixel_valid    (pixel_valid),
    .pixel_data     (pixel_data),
    .pixel_user     (pixel_user),
    .pixel_last     (pixel_last)
  );

  bpp_emit #(
    .DEPTH(OUTPUT_DEPTH)
  ) u_emit (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_enable  (scan_en),
    .in_valid     (pixel_valid),
    .in_data      (pixel_data),
    .in_user      (pixel_user),
    .in_last      (pixel_last),
    .level        (output_level),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast)
  );

  // scan outputs stay low outside test mode
  sg13g2_and2_2 u_scan_out_0 (.A(test_mode), .B(scan_in[0]), .X(scan_out[0]));
  sg13g2_and2_2 u_scan_out_1 (.A(test_mode), .B(scan_in[1]), .X(scan_out[1]));
  sg13g2_and2_2 u_scan_out_2 (.A(test_mode), .B(scan_in[2]), .X(scan_out[2]));
  sg13g2_and2_2 u_scan_out_3 (.A(test_mode), .B(scan_in[3]), .X(scan_out[3]));
  sg13g2_and2_2 u_scan_out_4 (.A(test_mode), .B(scan_in[4]), .X(scan_out[4]));
  sg13g2_and2_2 u_scan_out_5 (.A(test_mode), .B(scan_in[5]), .X(scan_out[5]));
  sg13g2_and2_2 u_scan_out_6 (.A(test_mode), .B(scan_in[6]), .X(scan_out[6]));
  sg13g2_and2_2 u_scan_out_7 (.A(test_mode), .B(scan_in[7]), .X(scan_out[7]));

endmodule
