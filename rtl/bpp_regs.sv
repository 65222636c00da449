module bpp_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         register_access,
  input  logic         register_write,
  input  logic [9:0]   register_address,
  input  logic [31:0]  register_write_data,
  output logic [31:0]  register_read_data,
  output logic         cfg_run,
  output logic [7:0]   cfg_pitch,
  output logic [7:0]   cfg_foot_lo0,
  output logic [7:0]   cfg_foot_hi0,
  output logic [7:0]   cfg_slope_lo,
  output logic [7:0]   cfg_slope_hi,
  output logic [15:0]  cfg_phase_rate,
  output logic [4:0]   cfg_read_shift,
  output logic [511:0] cfg_coef,
  input  logic         set_load,
  output logic         set_changed,
  output logic         set_staged,
  output logic         resync_request,
  input  logic         status_resync,
  input  logic         status_init,
  input  logic         status_walk,
  input  logic         status_readout,
  input  logic [1:0]   status_held,
  input  logic         count_update,
  input  logic         count_bubble,
  input  logic         count_ping,
  input  logic         count_malformed,
  input  logic         readout_done,
  input  logic [31:0]  readout_length
);

  localparam logic [31:0] IDENTITY = 32'h4B42_5050;

  localparam int UPDATE_CYCLES   = 0;
  localparam int BUBBLE_CYCLES   = 1;
  localparam int READOUT_CYCLES  = 2;
  localparam int PING_COUNT      = 3;
  localparam int MALFORMED_COUNT = 4;
  localparam int TILE_COUNT      = 5;

  logic         write_strobe;
  logic         write_control;
  logic         write_pitch;
  logic         write_footprint;
  logic         write_phase_rate;
  logic         write_read_shift;
  logic         write_set;
  logic         clear;
  logic         commit;
  logic [7:0]   staged_pitch;
  logic [31:0]  staged_footprint;
  logic [15:0]  staged_phase_rate;
  logic [4:0]   staged_read_shift;
  logic [511:0] staged_coef;
  logic [31:0]  footprint;
  logic [5:0]   counter_step;
  logic [31:0]  counter [6];
  logic [31:0]  coef_word;
  logic [31:0]  status_word;

  assign write_strobe     = register_access & register_write;
  assign write_control    = write_strobe & (register_address == 10'h001);
  assign write_pitch      = write_strobe & (register_address == 10'h004);
  assign write_footprint  = write_strobe & (register_address == 10'h005);
  assign write_phase_rate = write_strobe & (register_address == 10'h006);
  assign write_read_shift = write_strobe & (register_address == 10'h007);
  assign write_set        = write_pitch | write_footprint | write_phase_rate | write_read_shift
                          | (write_strobe & (register_address[9:5] == 5'd1));
  assign clear            = write_control & register_write_data[1];
  assign commit           = write_control & register_write_data[2];
  assign resync_request   = write_control & register_write_data[3];

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run <= 1'b0;
    end else if (write_control) begin
      cfg_run <= register_write_data[0];
    end
  end

  // staged set, written through clock gates apart from the read shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_read_shift <= 5'd0;
    end else if (write_read_shift) begin
      staged_read_shift <= register_write_data[4:0];
    end
  end

  logic pitch_clk;
  logic footprint_clk;
  logic phase_rate_clk;

  bpp_clock_gate u_pitch_gate (
    .clk        (clk),
    .enable     (write_pitch),
    .scan_enable(scan_enable),
    .gated_clk  (pitch_clk)
  );

  always_ff @(posedge pitch_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_pitch <= 8'd0;
    end else begin
      staged_pitch <= register_write_data[7:0];
    end
  end

  bpp_clock_gate u_footprint_gate (
    .clk        (clk),
    .enable     (write_footprint),
    .scan_enable(scan_enable),
    .gated_clk  (footprint_clk)
  );

  always_ff @(posedge footprint_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_footprint <= 32'd0;
    end else begin
      staged_footprint <= register_write_data;
    end
  end

  bpp_clock_gate u_phase_rate_gate (
    .clk        (clk),
    .enable     (write_phase_rate),
    .scan_enable(scan_enable),
    .gated_clk  (phase_rate_clk)
  );

  always_ff @(posedge phase_rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_phase_rate <= 16'd0;
    end else begin
      staged_phase_rate <= register_write_data[15:0];
    end
  end

  // height coefficients, one clock gate per row
  for (genvar r = 0; r < 32; r++) begin : g_coef
    logic        coef_clk;
    logic [15:0] coef;

    bpp_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_strobe & (register_address == 10'(32 + r))),
      .scan_enable(scan_enable),
      .gated_clk  (coef_clk)
    );

    always_ff @(posedge coef_clk or negedge rst_n) begin
      if (!rst_n) begin
        coef <= 16'd0;
      end else begin
        coef <= register_write_data[15:0];
      end
    end

    assign staged_coef[16*r +: 16] = coef;
  end

  // set in force, loaded whole as a tile's first entry is taken
  logic set_clk;

  bpp_clock_gate u_set_gate (
    .clk        (clk),
    .enable     (set_load),
    .scan_enable(scan_enable),
    .gated_clk  (set_clk)
  );

  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pitch      <= 8'd0;
      footprint      <= 32'd0;
      cfg_phase_rate <= 16'd0;
      cfg_read_shift <= 5'd0;
      cfg_coef       <= '0;
    end else begin
      cfg_pitch      <= staged_pitch;
      footprint      <= staged_footprint;
      cfg_phase_rate <= staged_phase_rate;
      cfg_read_shift <= staged_read_shift;
      cfg_coef       <= staged_coef;
    end
  end

  assign cfg_foot_lo0 = footprint[7:0];
  assign cfg_foot_hi0 = footprint[15:8];
  assign cfg_slope_lo = footprint[23:16];
  assign cfg_slope_hi = footprint[31:24];

  // set flags; a commit in the cycle of a load stays staged for the next tile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_changed <= 1'b0;
      set_staged  <= 1'b0;
    end else begin
      set_changed <= write_set | (set_changed & !commit);
      set_staged  <= commit | (set_staged & !set_load);
    end
  end

  // performance counters, clocked only on a step or a clear
  assign counter_step[UPDATE_CYCLES]   = count_update;
  assign counter_step[BUBBLE_CYCLES]   = count_bubble;
  assign counter_step[READOUT_CYCLES]  = readout_done;
  assign counter_step[PING_COUNT]      = count_ping;
  assign counter_step[MALFORMED_COUNT] = count_malformed;
  assign counter_step[TILE_COUNT]      = readout_done;

  for (genvar c = 0; c < 6; c++) begin : g_counter
    logic        counter_clk;
    logic [31:0] counter_next;
    logic [31:0] value;

    bpp_clock_gate u_gate (
      .clk        (clk),
      .enable     (counter_step[c] | clear),
      .scan_enable(scan_enable),
      .gated_clk  (counter_clk)
    );

    if (c == READOUT_CYCLES) begin : g_length
      assign counter_next = readout_length;
    end else begin : g_count
      assign counter_next = value + 32'd1;
    end

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else if (clear) begin
        value <= 32'd0;
      end else begin
        value <= counter_next;
      end
    end

    assign counter[c] = value;
  end

  // read back
  assign coef_word   = {16'd0, staged_coef[16*register_address[4:0] +: 16]};
  assign status_word = {24'd0, status_resync, set_changed, set_staged, status_held, status_readout, status_walk,
                        status_init};

  always_comb begin
    register_read_data = 32'd0;
    if (register_address[9:5] == 5'd1) begin
      register_read_data = coef_word;
    end else begin
      case (register_address)
        10'h000: register_read_data = IDENTITY;
        10'h001: register_read_data = {31'd0, cfg_run};
        10'h002: register_read_data = status_word;
        10'h004: register_read_data = {24'd0, staged_pitch};
        10'h005: register_read_data = staged_footprint;
        10'h006: register_read_data = {16'd0, staged_phase_rate};
        10'h007: register_read_data = {27'd0, staged_read_shift};
        10'h010: register_read_data = counter[UPDATE_CYCLES];
        10'h011: register_read_data = counter[BUBBLE_CYCLES];
        10'h012: register_read_data = counter[READOUT_CYCLES];
        10'h013: register_read_data = counter[PING_COUNT];
        10'h014: register_read_data = counter[MALFORMED_COUNT];
        10'h015: register_read_data = counter[TILE_COUNT];
        default: register_read_data = 32'd0;
      endcase
    end
  end

endmodule
