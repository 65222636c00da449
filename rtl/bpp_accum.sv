module bpp_accum (
  input  logic        clk,
  input  logic        rst_n,

  // pixel updates, one slot before the read slot
  input  logic        update_valid,
  input  logic        update_bank,
  input  logic [8:0]  update_word,
  input  logic [1:0]  update_forward,

  // contribution, two cycles after the read slot
  input  logic [19:0] contribution_i,
  input  logic [19:0] contribution_q,

  // readout, data READOUT_LATENCY cycles after the request
  input  logic        readout_valid,
  input  logic [9:0]  readout_pixel,
  input  logic        readout_clear,
  output logic [63:0] readout_data,
  output logic        clear_pending,

  input  logic        clear_request,
  output logic        status_init,

  // tile banks
  output logic        even_enable,
  output logic        even_write_enable,
  output logic [8:0]  even_address,
  output logic [63:0] even_write_data,
  input  logic [63:0] even_read_data,
  output logic        odd_enable,
  output logic        odd_write_enable,
  output logic [8:0]  odd_address,
  output logic [63:0] odd_write_data,
  input  logic [63:0] odd_read_data
);

  localparam int READOUT_LATENCY = 2;

  // slot control per stage
  logic       read_valid;
  logic       read_bank;
  logic [8:0] read_word;
  logic [1:0] read_forward;
  logic       capture_valid;
  logic       capture_bank;
  logic [8:0] capture_word;
  logic [1:0] capture_forward;
  logic       add_valid;
  logic       add_bank;
  logic [8:0] add_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      read_valid <= update_valid;
      capture_valid <= read_valid;
      add_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= update_bank;
    read_word <= update_word;
    read_forward <= update_forward;
    capture_bank <= read_bank;
    capture_word <= read_word;
    capture_forward <= read_forward;
    add_bank <= capture_bank;
    add_word <= capture_word;
  end

  // next cycle's pixel pins, write-back of the add stage and read of the arriving slot
  logic       update_read;
  logic       pixel_even_read;
  logic       pixel_odd_read;
  logic       pixel_even_write;
  logic       pixel_odd_write;
  logic [8:0] pixel_even_address;
  logic [8:0] pixel_odd_address;
  logic       write_sum;

  assign update_read = update_valid & (update_forward == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_even_read <= 1'b0;
      pixel_odd_read <= 1'b0;
      pixel_even_write <= 1'b0;
      pixel_odd_write <= 1'b0;
      write_sum <= 1'b0;
    end else begin
      pixel_even_read <= update_read & !update_bank;
      pixel_odd_read <= update_read & update_bank;
      pixel_even_write <= add_valid & !add_bank;
      pixel_odd_write <= add_valid & add_bank;
      write_sum <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    pixel_even_address <= (add_valid & !add_bank) ? add_word : update_word;
    pixel_odd_address <= (add_valid & add_bank) ? add_word : update_word;
  end

  // read capture, straight from the macro outputs
  logic [63:0] even_capture;
  logic [63:0] odd_capture;

  always_ff @(posedge clk) begin
    even_capture <= even_read_data;
    odd_capture <= odd_read_data;
  end

  // one-hot forwarding select, decoded a stage early
  logic select_even;
  logic select_odd;
  logic select_sum;
  logic select_first;
  logic select_second;

  always_ff @(posedge clk) begin
    select_even <= (capture_forward == 2'd0) & !capture_bank;
    select_odd <= (capture_forward == 2'd0) & capture_bank;
    select_sum <= capture_forward == 2'd1;
    select_first <= capture_forward == 2'd2;
    select_second <= capture_forward == 2'd3;
  end

  // accumulate loop
  logic [63:0] sum;
  logic [63:0] sum_first;
  logic [63:0] sum_second;
  logic [63:0] base;
  logic [31:0] next_i;
  logic [31:0] next_q;

  assign base = ({64{select_even}} & even_capture)
              | ({64{select_odd}} & odd_capture)
              | ({64{select_sum}} & sum)
              | ({64{select_first}} & sum_first)
              | ({64{select_second}} & sum_second);
  assign next_i = base[31:0] + {{12{contribution_i[19]}}, contribution_i};
  assign next_q = base[63:32] + {{12{contribution_q[19]}}, contribution_q};

  always_ff @(posedge clk) begin
    sum <= {next_q, next_i};
    sum_first <= sum;
    sum_second <= sum_first;
  end

  // initialization pass
  logic       init_active;
  logic [8:0] init_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_address <= 9'd0;
    end else if (clear_request) begin
      init_active <= 1'b1;
      init_address <= 9'd0;
    end else if (init_active) begin
      init_address <= init_address + 9'd1;
      if (init_address == 9'd511) begin
        init_active <= 1'b0;
      end
    end
  end

  assign status_init = init_active;

  // readout requests
  logic       readout_bank;
  logic [8:0] readout_word;
  logic       readout_even;
  logic       readout_odd;

  assign readout_bank = readout_pixel[5] ^ readout_pixel[0];
  assign readout_word = {readout_pixel[9:5], readout_pixel[4:1]};
  assign readout_even = readout_valid & !readout_bank;
  assign readout_odd = readout_valid & readout_bank;

  // deferred clears
  // a clearing read is cleared in the next cycle in which its bank is not read
  logic       even_clear_valid;
  logic [8:0] even_clear_word;
  logic       even_deferred_valid;
  logic [8:0] even_deferred_word;
  logic       odd_clear_valid;
  logic [8:0] odd_clear_word;
  logic       odd_deferred_valid;
  logic [8:0] odd_deferred_word;
  logic       even_clear_write;
  logic       odd_clear_write;
  logic [8:0] even_clear_address;
  logic [8:0] odd_clear_address;

  assign even_clear_write = !readout_even & (even_clear_valid | even_deferred_valid);
  assign odd_clear_write = !readout_odd & (odd_clear_valid | odd_deferred_valid);
  assign even_clear_address = even_clear_valid ? even_clear_word : even_deferred_word;
  assign odd_clear_address = odd_clear_valid ? odd_clear_word : odd_deferred_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_clear_valid <= 1'b0;
      even_deferred_valid <= 1'b0;
      odd_clear_valid <= 1'b0;
      odd_deferred_valid <= 1'b0;
    end else begin
      if (readout_even) begin
        even_clear_valid <= readout_clear;
        even_deferred_valid <= even_deferred_valid | even_clear_valid;
      end else if (even_clear_valid) begin
        even_clear_valid <= 1'b0;
      end else begin
        even_deferred_valid <= 1'b0;
      end
      if (readout_odd) begin
        odd_clear_valid <= readout_clear;
        odd_deferred_valid <= odd_deferred_valid | odd_clear_valid;
      end else if (odd_clear_valid) begin
        odd_clear_valid <= 1'b0;
      end else begin
        odd_deferred_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readout_even) begin
      even_clear_word <= readout_word;
    end
    if (readout_even & even_clear_valid) begin
      even_deferred_word <= even_clear_word;
    end
    if (readout_odd) begin
      odd_clear_word <= readout_word;
    end
    if (readout_odd & odd_clear_valid) begin
      odd_deferred_word <= odd_clear_word;
    end
  end

  assign clear_pending = even_clear_valid | even_deferred_valid | odd_clear_valid | odd_deferred_valid;

  // readout data
  logic readout_bank_read;
  logic readout_bank_capture;

  always_ff @(posedge clk) begin
    readout_bank_read <= readout_bank;
    readout_bank_capture <= readout_bank_read;
  end

  assign readout_data = readout_bank_capture ? odd_capture : even_capture;

  // bank pins
  assign even_enable = init_active | pixel_even_read | pixel_even_write | readout_even | even_clear_write;
  assign even_write_enable = init_active | pixel_even_write | even_clear_write;
  assign odd_enable = init_active | pixel_odd_read | pixel_odd_write | readout_odd | odd_clear_write;
  assign odd_write_enable = init_active | pixel_odd_write | odd_clear_write;

  always_comb begin
    if (readout_even) begin
      even_address = readout_word;
    end else if (even_clear_write) begin
      even_address = even_clear_address;
    end else if (init_active) begin
      even_address = init_address;
    end else begin
      even_address = pixel_even_address;
    end
  end

  always_comb begin
    if (readout_odd) begin
      odd_address = readout_word;
    end else if (odd_clear_write) begin
      odd_address = odd_clear_address;
    end else if (init_active) begin
      odd_address = init_address;
    end else begin
      odd_address = pixel_odd_address;
    end
  end

  // initialization and clears write zero
  assign even_write_data = {64{write_sum}} & sum;
  assign odd_write_data = {64{write_sum}} & sum;

  // the raster readout order never needs a second deferred clear in one bank
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(readout_even & even_clear_valid & even_deferred_valid));
      assert (!(readout_odd & odd_clear_valid & odd_deferred_valid));
      assert (!(pixel_even_write & pixel_even_read));
      assert (!(pixel_odd_write & pixel_odd_read));
    end
  end

endmodule
