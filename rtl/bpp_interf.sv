module bpp_interf #(
  parameter int CORDIC_STAGES   = 12,
  parameter int READOUT_LATENCY = 2,
  parameter int OUTPUT_DEPTH    = 4,
  parameter int LEVEL_BITS      = $clog2(OUTPUT_DEPTH + 1)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  // tile end and readout state
  input  logic         tile_done,
  output logic         readout_busy,
  output logic         readout_drained,
  output logic         pipeline_enable,
  output logic         readout_done,
  output logic [31:0]  readout_length,

  // readout reads through both accumulators
  output logic         readout_valid,
  output logic [9:0]   readout_pixel,
  output logic         readout_clear,
  input  logic [63:0]  readout_data0,
  input  logic [63:0]  readout_data1,
  input  logic         clear_pending0,
  input  logic         clear_pending1,

  input  logic [4:0]   cfg_read_shift,
  input  logic [511:0] cfg_coef,

  // output slice
  input  logic [LEVEL_BITS-1:0] output_level,
  output logic         pixel_valid,
  output logic [31:0]  pixel_data,
  output logic         pixel_user,
  output logic         pixel_last
);

  localparam bit HALF_RATE    = (CORDIC_STAGES < 12);
  localparam int BLOCK_STAGES = 1;

  // the output slice can take a pixel this cycle
  logic advance;
  logic active;
  logic pipe_tick;
  logic busy_clk;
  logic pipe_clk;

  assign advance   = (output_level < LEVEL_BITS'(OUTPUT_DEPTH));
  assign pipe_tick = active & advance;

  // read control runs for the whole readout; the datapath stops while the output slice is full
  bpp_clock_gate u_busy_gate (
    .clk        (clk),
    .enable     (tile_done | active),
    .scan_enable(scan_enable),
    .gated_clk  (busy_clk)
  );

  bpp_clock_gate u_pipe_gate (
    .clk        (clk),
    .enable     (pipe_tick),
    .scan_enable(scan_enable),
    .gated_clk  (pipe_clk)
  );

  // read issue
  logic        reading;
  logic        read_pass;
  logic [9:0]  read_pixel;
  logic        started;
  logic        clear_wait;
  logic [31:0] cycle_count;
  logic        pipe_phase;
  logic        pipe_nonempty;
  logic        level_ok;
  logic        phase_ok;
  logic        read_now;
  logic        last_read;
  logic        clears_done;

  // a read is made only when the slice is sure to keep the datapath moving until its data has arrived
  assign level_ok    = (output_level <= LEVEL_BITS'(OUTPUT_DEPTH - 1 - READOUT_LATENCY));
  assign phase_ok    = ~HALF_RATE | ~pipe_phase;
  assign read_now    = reading & level_ok & phase_ok;
  assign last_read   = read_now & read_pass & (read_pixel == 10'd1023);
  assign clears_done = clear_wait & ~clear_pending0 & ~clear_pending1;

  assign readout_valid   = read_now;
  assign readout_pixel   = read_pixel;
  assign readout_clear   = read_pass;
  assign pipeline_enable = ~readout_busy;

  // the last pixel of a tile has reached the output slice once the pipeline has fallen idle
  assign readout_drained = ~active;

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading        <= 1'b0;
      read_pass      <= 1'b0;
      read_pixel     <= 10'd0;
      started        <= 1'b0;
      clear_wait     <= 1'b0;
      cycle_count    <= 32'd0;
      readout_length <= 32'd0;
      readout_busy   <= 1'b0;
      readout_done   <= 1'b0;
      active         <= 1'b0;
    end else begin
      readout_done <= clears_done;
      active       <= tile_done | (readout_busy & ~clears_done) | clears_done | pipe_nonempty;
      if (tile_done) begin
        reading      <= 1'b1;
        read_pass    <= 1'b0;
        read_pixel   <= 10'd0;
        started      <= 1'b0;
        cycle_count  <= 32'd0;
        readout_busy <= 1'b1;
      end else begin
        if (read_now) begin
          read_pixel <= read_pixel + 10'd1;
          started    <= 1'b1;
          if (read_pixel == 10'd1023) begin
            read_pass <= 1'b1;
            reading   <= ~read_pass;
          end
        end
        if (reading & (started | read_now)) begin
          cycle_count <= cycle_count + 32'd1;
        end
        if (last_read) begin
          readout_length <= cycle_count + 32'(1 + HALF_RATE);
          clear_wait     <= 1'b1;
        end else if (clears_done) begin
          clear_wait   <= 1'b0;
          readout_busy <= 1'b0;
        end
      end
    end
  end

  // read tags, matched to the data at the readout latency
  logic [READOUT_LATENCY-1:0] tag_valid;
  logic [READOUT_LATENCY-1:0] tag_pass;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_phase <= 1'b0;
      tag_valid  <= '0;
      tag_pass   <= '0;
    end else begin
      pipe_phase   <= ~pipe_phase;
      tag_valid[0] <= read_now;
      tag_pass[0]  <= read_pass;
      for (int k = 1; k < READOUT_LATENCY; k++) begin
        tag_valid[k] <= tag_valid[k-1];
        tag_pass[k]  <= tag_pass[k-1];
      end
    end
  end

  // tile values rounded to 12 bits
  function automatic logic [11:0] round12(input logic [31:0] value, input logic [4:0] shift);
    logic [32:0] shifted;
    logic [31:0] whole;
    logic        half;
    logic        high;
    logic        low;
    shifted = $signed({value, 1'b0}) >>> shift;
    whole   = shifted[32:1];
    half    = shifted[0];
    high    = ~whole[31] & ((|whole[30:11]) | (&whole[10:0]));
    low     = whole[31] & ~(&whole[30:11]);
    if (high) begin
      return 12'h7FF;
    end
    if (low) begin
      return 12'h800;
    end
    return whole[11:0] + {11'd0, half};
  endfunction

  // radix-4 Booth product of two 12-bit signed values
  function automatic logic [23:0] booth12(input logic [11:0] multiplicand, input logic [11:0] multiplier);
    logic [12:0] digits;
    logic [23:0] total;
    logic        negate;
    logic        single;
    logic        double;
    logic [12:0] magnitude;
    digits = {multiplier, 1'b0};
    total  = 24'd0;
    for (int j = 0; j < 6; j++) begin
      single    = digits[2*j+1] ^ digits[2*j];
      double    = (digits[2*j+2] & ~digits[2*j+1] & ~digits[2*j]) | (~digits[2*j+2] & digits[2*j+1] & digits[2*j]);
      negate    = digits[2*j+2] & (single | double);
      magnitude = single ? {multiplicand[11], multiplicand} : (double ? {multiplicand, 1'b0} : 13'd0);
      total     = total + (24'($signed(negate ? ~magnitude : magnitude)) << (2*j)) + (24'(negate) << (2*j));
    end
    return total;
  endfunction

  // four Booth digits of a 16 by 16 signed product, from digit first onwards
  function automatic logic [31:0] booth16(input logic [15:0] multiplicand, input logic [15:0] multiplier, input int first);
    logic [16:0] digits;
    logic [31:0] total;
    logic        negate;
    logic        single;
    logic        double;
    logic [16:0] magnitude;
    digits = {multiplier, 1'b0};
    total  = 32'd0;
    for (int j = first; j < first + 4; j++) begin
      single    = digits[2*j+1] ^ digits[2*j];
      double    = (digits[2*j+2] & ~digits[2*j+1] & ~digits[2*j]) | (~digits[2*j+2] & digits[2*j+1] & digits[2*j]);
      negate    = digits[2*j+2] & (single | double);
      magnitude = single ? {multiplicand[15], multiplicand} : (double ? {multiplicand, 1'b0} : 17'd0);
      total     = total + (32'($signed(negate ? ~magnitude : magnitude)) << (2*j)) + (32'(negate) << (2*j));
    end
    return total;
  endfunction

  // rounding stage
  logic        round_valid;
  logic        round_pass;
  logic [11:0] round_a0;
  logic [11:0] round_b0;
  logic [11:0] round_a1;
  logic [11:0] round_b1;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_pass  <= 1'b0;
      round_a0    <= 12'd0;
      round_b0    <= 12'd0;
      round_a1    <= 12'd0;
      round_b1    <= 12'd0;
    end else begin
      round_valid <= tag_valid[READOUT_LATENCY-1];
      round_pass  <= tag_pass[READOUT_LATENCY-1];
      round_a0    <= round12(readout_data0[31:0], cfg_read_shift);
      round_b0    <= round12(readout_data0[63:32], cfg_read_shift);
      round_a1    <= round12(readout_data1[31:0], cfg_read_shift);
      round_b1    <= round12(readout_data1[63:32], cfg_read_shift);
    end
  end

  // conjugate product, multiply then sum
  logic        product_valid;
  logic        product_pass;
  logic [23:0] product_aa;
  logic [23:0] product_bb;
  logic [23:0] product_ba;
  logic [23:0] product_ab;
  logic        cross_valid;
  logic        cross_pass;
  logic [24:0] cross_real;
  logic [24:0] cross_imag;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_pass  <= 1'b0;
      product_aa    <= 24'd0;
      product_bb    <= 24'd0;
      product_ba    <= 24'd0;
      product_ab    <= 24'd0;
      cross_valid   <= 1'b0;
      cross_pass    <= 1'b0;
      cross_real    <= 25'd0;
      cross_imag    <= 25'd0;
    end else begin
      product_valid <= round_valid;
      product_pass  <= round_pass;
      product_aa    <= booth12(round_a0, round_a1);
      product_bb    <= booth12(round_b0, round_b1);
      product_ba    <= booth12(round_b0, round_a1);
      product_ab    <= booth12(round_a0, round_b1);
      cross_valid   <= product_valid;
      cross_pass    <= product_pass;
      cross_real    <= {product_aa[23], product_aa} + {product_bb[23], product_bb};
      cross_imag    <= {product_ba[23], product_ba} - {product_ab[23], product_ab};
    end
  end

  // block sums: eight accumulators rotate so that the block column being summed is always at the head
  logic [9:0]  block_pixel;
  logic        block_step;
  logic        block_first;
  logic        block_rotate;
  logic        block_complete;
  logic        block_pending;
  logic        drain_active;
  logic [2:0]  drain_count;
  logic        drain_take;
  logic [28:0] sum_real [8];
  logic [27:0] sum_imag [8];
  logic [28:0] front_real;
  logic [27:0] front_imag;
  logic [28:0] next_real;
  logic [27:0] next_imag;
  logic        small_busy;

  assign block_step     = cross_valid & ~cross_pass;
  assign block_first    = (block_pixel[6:5] == 2'd0) & (block_pixel[1:0] == 2'd0);
  assign block_rotate   = block_step & (block_pixel[1:0] == 2'd3);
  assign block_complete = block_rotate & (block_pixel[6:5] == 2'd3);
  assign drain_take     = drain_active & ~small_busy;
  assign next_real      = (block_first ? 29'd0 : sum_real[0]) + {{4{cross_real[24]}}, cross_real};
  assign next_imag      = (block_first ? 28'd0 : sum_imag[0]) + {{3{cross_imag[24]}}, cross_imag};

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_pixel   <= 10'd0;
      block_pending <= 1'b0;
      drain_active  <= 1'b0;
      drain_count   <= 3'd0;
    end else begin
      if (block_step) begin
        block_pixel <= block_pixel + 10'd1;
      end

      // the last block row is left in the accumulators for the small arctangent
      block_pending <= block_complete & (block_pixel[9:7] != 3'd7);
      if (block_step && block_pixel == 10'd1023) begin
        drain_active <= 1'b1;
      end else if (drain_take && drain_count == 3'd7) begin
        drain_active <= 1'b0;
      end
      if (drain_take) begin
        drain_count <= drain_count + 3'd1;
      end
    end
  end

  logic head_clk;
  logic tail_clk;

  bpp_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (pipe_tick & (block_step | drain_take)),
    .scan_enable(scan_enable),
    .gated_clk  (head_clk)
  );

  bpp_clock_gate u_tail_gate (
    .clk        (clk),
    .enable     (pipe_tick & (block_rotate | drain_take)),
    .scan_enable(scan_enable),
    .gated_clk  (tail_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_real <= 29'd0;
      front_imag <= 28'd0;
    end else if (block_rotate | drain_take) begin
      front_real <= sum_real[1];
      front_imag <= sum_imag[1];
    end else begin
      front_real <= next_real;
      front_imag <= next_imag;
    end
  end

  logic [28:0] rest_real [1:7];
  logic [27:0] rest_imag [1:7];

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k < 8; k++) begin
        rest_real[k] <= 29'd0;
        rest_imag[k] <= 28'd0;
      end
    end else begin
      for (int k = 1; k < 7; k++) begin
        rest_real[k] <= rest_real[k+1];
        rest_imag[k] <= rest_imag[k+1];
      end
      rest_real[7] <= next_real;
      rest_imag[7] <= next_imag;
    end
  end

  always_comb begin
    sum_real[0] = front_real;
    sum_imag[0] = front_imag;
    for (int k = 1; k < 8; k++) begin
      sum_real[k] = rest_real[k];
      sum_imag[k] = rest_imag[k];
    end
  end

  // pixel and block arctangent
  logic        main_valid;
  logic [29:0] main_x;
  logic [29:0] main_y;
  logic        main_busy;
  logic        main_out_valid;
  logic        main_out_pixel;
  logic [11:0] main_angle;
  logic [15:0] main_magnitude;

  assign main_valid = (cross_valid & cross_pass) | block_pending;
  assign main_x     = block_pending ? {sum_real[7][28], sum_real[7]} : {{5{cross_real[24]}}, cross_real};
  assign main_y     = block_pending ? {{2{sum_imag[7][27]}}, sum_imag[7]} : {{5{cross_imag[24]}}, cross_imag};

  bpp_cordic #(
    .STAGES   (CORDIC_STAGES),
    .WIDTH    (30),
    .TAG_WIDTH(1)
  ) u_cordic (
    .clk          (pipe_clk),
    .rst_n        (rst_n),
    .in_valid     (main_valid),
    .in_x         (main_x),
    .in_y         (main_y),
    .in_tag       (~block_pending),
    .busy         (main_busy),
    .out_valid    (main_out_valid),
    .out_tag      (main_out_pixel),
    .out_angle    (main_angle),
    .out_magnitude(main_magnitude)
  );

  // the last block row completes only as the second pass starts, when the pixel arctangent is full
  logic        small_out_valid;
  logic [11:0] small_angle;

  bpp_cordic #(
    .STAGES   (BLOCK_STAGES),
    .WIDTH    (30),
    .TAG_WIDTH(1)
  ) u_block_cordic (
    .clk          (pipe_clk),
    .rst_n        (rst_n),
    .in_valid     (drain_take),
    .in_x         ({sum_real[0][28], sum_real[0]}),
    .in_y         ({{2{sum_imag[0][27]}}, sum_imag[0]}),
    .in_tag       (1'b0),
    .busy         (small_busy),
    .out_valid    (small_out_valid),
    .out_tag      (),
    .out_angle    (small_angle),
    .out_magnitude()
  );

  // block phases: rows 0 to 6 in one shift register, row 7 in another, both read in push order
  logic [11:0] early_phase [56];
  logic [11:0] late_phase [8];
  logic [9:0]  unwrap_pixel;
  logic        unwrap_step;
  logic        phase_pop;
  logic        early_push;
  logic        early_pop;
  logic        late_pop;
  logic        early_clk;
  logic        late_clk;

  assign unwrap_step = main_out_valid & main_out_pixel;
  assign phase_pop   = unwrap_step & (unwrap_pixel[6:5] == 2'd0) & (unwrap_pixel[1:0] == 2'd0);
  assign early_push  = main_out_valid & ~main_out_pixel;
  assign early_pop   = phase_pop & (unwrap_pixel[9:7] != 3'd7);
  assign late_pop    = phase_pop & (unwrap_pixel[9:7] == 3'd7);

  bpp_clock_gate u_early_gate (
    .clk        (clk),
    .enable     (pipe_tick & (early_push | early_pop)),
    .scan_enable(scan_enable),
    .gated_clk  (early_clk)
  );

  always_ff @(posedge early_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 56; k++) begin
        early_phase[k] <= 12'd0;
      end
    end else begin
      early_phase[0] <= main_angle;
      for (int k = 1; k < 56; k++) begin
        early_phase[k] <= early_phase[k-1];
      end
    end
  end

  bpp_clock_gate u_late_gate (
    .clk        (clk),
    .enable     (pipe_tick & (small_out_valid | late_pop)),
    .scan_enable(scan_enable),
    .gated_clk  (late_clk)
  );

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        late_phase[k] <= 12'd0;
      end
    end else begin
      late_phase[0] <= small_angle;
      for (int k = 1; k < 8; k++) begin
        late_phase[k] <= late_phase[k-1];
      end
    end
  end

  // range unwrap of the block phases, one block row at a time; the estimates of the row above rotate
  // through eight registers with the current block column at the head
  logic [14:0] estimate [8];
  logic [14:0] estimate_current;
  logic [14:0] base;
  logic [11:0] popped;
  logic [11:0] step;
  logic [14:0] fresh;
  logic [14:0] pixel_estimate;
  logic        estimate_clk;
  logic        estimate_rotate;

  assign popped          = (unwrap_pixel[9:7] == 3'd7) ? late_phase[7] : early_phase[55];
  assign base            = (unwrap_pixel[9:7] == 3'd0) ? 15'd0 : estimate[0];
  assign step            = popped - base[11:0];
  assign fresh           = base + {{3{step[11]}}, step};
  assign pixel_estimate  = (unwrap_pixel[1:0] != 2'd0) ? estimate_current
                         : ((unwrap_pixel[6:5] == 2'd0) ? fresh : estimate[0]);
  assign estimate_rotate = unwrap_step & (unwrap_pixel[1:0] == 2'd3);

  bpp_clock_gate u_estimate_gate (
    .clk        (clk),
    .enable     (pipe_tick & estimate_rotate),
    .scan_enable(scan_enable),
    .gated_clk  (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        estimate[k] <= 15'd0;
      end
    end else begin
      for (int k = 0; k < 7; k++) begin
        estimate[k] <= estimate[k+1];
      end
      estimate[7] <= pixel_estimate;
    end
  end

  // pixel pipeline after the arctangent
  logic        unwrap_valid;
  logic        unwrap_user;
  logic        unwrap_last;
  logic [4:0]  unwrap_row;
  logic [14:0] unwrap_estimate;
  logic [11:0] unwrap_phase;
  logic [15:0] unwrap_magnitude;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      unwrap_pixel     <= 10'd0;
      estimate_current <= 15'd0;
      unwrap_valid     <= 1'b0;
      unwrap_user      <= 1'b0;
      unwrap_last      <= 1'b0;
      unwrap_row       <= 5'd0;
      unwrap_estimate  <= 15'd0;
      unwrap_phase     <= 12'd0;
      unwrap_magnitude <= 16'd0;
    end else begin
      unwrap_valid <= unwrap_step;
      if (unwrap_step) begin
        unwrap_pixel     <= unwrap_pixel + 10'd1;
        estimate_current <= pixel_estimate;
        unwrap_user      <= (unwrap_pixel == 10'd0);
        unwrap_last      <= (unwrap_pixel == 10'd1023);
        unwrap_row       <= unwrap_pixel[9:5];
        unwrap_estimate  <= pixel_estimate;
        unwrap_phase     <= main_angle;
        unwrap_magnitude <= main_magnitude;
      end
    end
  end

  // pixel phase unwrapped to its block estimate
  logic        height_valid;
  logic        height_user;
  logic        height_last;
  logic [15:0] height_phase;
  logic [15:0] height_coef;
  logic [15:0] height_magnitude;
  logic [11:0] offset;

  assign offset = unwrap_phase - unwrap_estimate[11:0];

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      height_valid     <= 1'b0;
      height_user      <= 1'b0;
      height_last      <= 1'b0;
      height_phase     <= 16'd0;
      height_coef      <= 16'd0;
      height_magnitude <= 16'd0;
    end else begin
      height_valid     <= unwrap_valid;
      height_user      <= unwrap_user;
      height_last      <= unwrap_last;
      height_phase     <= {unwrap_estimate[14], unwrap_estimate} + {{4{offset[11]}}, offset};
      height_coef      <= cfg_coef[16*unwrap_row +: 16];
      height_magnitude <= unwrap_magnitude;
    end
  end

  // height scaling, the product split into two halves of Booth digits
  logic        scale_valid;
  logic        scale_user;
  logic        scale_last;
  logic [31:0] scale_low;
  logic [31:0] scale_high;
  logic [15:0] scale_magnitude;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid     <= 1'b0;
      scale_user      <= 1'b0;
      scale_last      <= 1'b0;
      scale_low       <= 32'd0;
      scale_high      <= 32'd0;
      scale_magnitude <= 16'd0;
    end else begin
      scale_valid     <= height_valid;
      scale_user      <= height_user;
      scale_last      <= height_last;
      scale_low       <= booth16(height_phase, height_coef, 0);
      scale_high      <= booth16(height_phase, height_coef, 4);
      scale_magnitude <= height_magnitude;
    end
  end

  logic [31:0] scaled;
  logic [15:0] height;

  assign scaled = scale_low + scale_high;

  always_comb begin
    if (~scaled[31] & (|scaled[30:27])) begin
      height = 16'h7FFF;
    end else if (scaled[31] & ~(&scaled[30:27])) begin
      height = 16'h8000;
    end else begin
      height = scaled[27:12];
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_data  <= 32'd0;
      pixel_user  <= 1'b0;
      pixel_last  <= 1'b0;
    end else begin
      pixel_valid <= scale_valid;
      pixel_data  <= {scale_magnitude, height};
      pixel_user  <= scale_user;
      pixel_last  <= scale_last;
    end
  end

  assign pipe_nonempty = (|tag_valid) | round_valid | product_valid | cross_valid | block_pending | drain_active
                       | main_busy | small_busy | unwrap_valid | height_valid | scale_valid | pixel_valid;

endmodule
