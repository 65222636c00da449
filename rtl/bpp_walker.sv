module bpp_walker (
  input  logic        clk,
  input  logic        rst_n,

  // ping records and half release
  input  logic        ping_valid,
  output logic        ping_ready,
  input  logic [11:0] ping_px,
  input  logic [11:0] ping_py,
  input  logic [10:0] ping_h0,
  input  logic [10:0] ping_h1,
  input  logic [6:0]  ping_centre,
  input  logic [4:0]  ping_row_first,
  input  logic [4:0]  ping_row_last,
  input  logic        ping_last,
  input  logic        ping_half,
  input  logic        ping_dropped,
  output logic        release_valid,
  output logic        release_half,

  // configuration, status and counters
  input  logic        cfg_run,
  input  logic [7:0]  cfg_pitch,
  input  logic [7:0]  cfg_foot_lo0,
  input  logic [7:0]  cfg_foot_hi0,
  input  logic [7:0]  cfg_slope_lo,
  input  logic [7:0]  cfg_slope_hi,
  input  logic        status_init,
  input  logic        readout_busy,
  input  logic        readout_drained,
  output logic        count_update,
  output logic        count_bubble,
  output logic        count_ping,
  output logic        status_walk,
  output logic        status_clear,
  output logic        tile_done,

  // register set and resynchronization
  input  logic        set_changed,
  input  logic        set_staged,
  output logic        set_load,
  input  logic        resync_request,
  output logic        status_resync,
  output logic        clear_request,

  // geometry of both channels, 4 cycles after the slot
  output logic [22:0] distance_square,
  output logic        distance_far,
  output logic [21:0] height0_square,
  output logic [21:0] height1_square,

  // segment read of both channels, 12 cycles after the slot
  output logic        segment_valid,
  output logic        segment_half,

  // accumulator updates of both channels, 16 cycles after the slot
  output logic        update_valid,
  output logic        update_bank,
  output logic [8:0]  update_word,
  output logic [1:0]  update_forward
);

  localparam int SEGMENT_STAGE = 12;
  localparam int UPDATE_STAGE = 16;
  localparam int WRITE_STAGE = 20;

  typedef enum logic [1:0] {
    TILE_OPEN,
    TILE_DRAIN,
    TILE_READOUT
  } tile_state_t;

  function automatic logic [21:0] square(input logic [10:0] value);
    logic [21:0] total;
    logic [21:0] row;
    total = '0;
    for (int i = 0; i < 11; i++) begin
      row = '0;
      row[2*i] = value[i];
      for (int j = i + 1; j < 11; j++) begin
        row[i+j+1] = value[i] & value[j];
      end
      total = total + row;
    end
    return total;
  endfunction

  function automatic logic [4:0] clip(input logic signed [10:0] value);
    if (value < 0) begin
      return 5'd0;
    end else if (value > 31) begin
      return 5'd31;
    end
    return value[4:0];
  endfunction

  // slot pipeline from the issued slot
  logic       slot_valid   [0:WRITE_STAGE];
  logic [4:0] slot_row     [0:UPDATE_STAGE];
  logic [4:0] slot_col     [0:UPDATE_STAGE];
  logic [1:0] slot_forward [0:UPDATE_STAGE];
  logic       slot_entry   [0:SEGMENT_STAGE];
  logic       slot_end     [0:SEGMENT_STAGE];

  // ping entries, held until the half is released
  logic [11:0] entry_px          [0:1];
  logic [11:0] entry_py          [0:1];
  logic [21:0] entry_h0_square   [0:1];
  logic [21:0] entry_h1_square   [0:1];
  logic        entry_half        [0:1];
  logic        entry_busy        [0:1];
  logic        entry_next;

  // row generator
  logic              generator_active;
  logic [4:0]        generator_row;
  logic [4:0]        generator_row_last;
  logic              generator_odd;
  logic signed [8:0] generator_base_lo;
  logic signed [8:0] generator_base_hi;
  logic signed [12:0] generator_step_lo;
  logic signed [12:0] generator_step_hi;
  logic              generator_entry;
  logic              generator_last;
  logic signed [10:0] row_lo;
  logic signed [10:0] row_hi;
  logic [4:0]        row_lo_clipped;
  logic [4:0]        row_hi_clipped;

  // next row and candidate pixel
  logic       next_valid;
  logic [4:0] next_row;
  logic [4:0] next_start;
  logic [4:0] next_finish;
  logic       next_descending;
  logic       next_empty;
  logic       next_end;
  logic       next_entry;
  logic       candidate_valid;
  logic [4:0] candidate_row;
  logic [4:0] candidate_col;
  logic [4:0] candidate_finish;
  logic       candidate_descending;
  logic       candidate_empty;
  logic       candidate_end;
  logic       candidate_entry;

  // control
  tile_state_t tile_state;
  logic        tile_first;
  logic        set_ready;
  logic        walk_ready;
  logic        set_choose;
  logic        discard;
  logic        clear_waiting;
  logic        readout_seen;
  logic        release_pending;
  logic        release_pending_half;
  logic        pipeline_busy;
  logic        accept;
  logic        ping_rows;
  logic        generator_emit;
  logic        generator_free;
  logic        next_taken;
  logic        match_first;
  logic        match_second;
  logic        match_third;
  logic        needs_read;
  logic        conflict;
  logic        issue_pixel;
  logic        bubble;
  logic        row_done;
  logic [1:0]  forward;

  // ping acceptance, the start of its walk; the generator takes a ping in the cycle it emits the last row of the
  // one before, so held pings follow each other with no idle slot
  assign generator_free = !generator_active | (generator_emit & generator_last);
  assign walk_ready = cfg_run & !status_init & !readout_busy & (tile_state == TILE_OPEN) & generator_free
                    & !entry_busy[entry_next] & !release_pending & !clear_waiting;

  // a tile's first entry settles its register set one cycle ahead, so that the set in force is loaded when the
  // entry is taken; it also waits for an empty walk pipeline, which matters only after a resynchronization
  assign set_choose = tile_first & !set_ready & !discard & ping_valid & walk_ready & !pipeline_busy
                    & readout_drained & !set_changed;
  assign set_load = set_choose & set_staged;

  assign ping_ready = discard ? (!status_init & !release_pending) : (walk_ready & (!tile_first | set_ready));
  assign accept = ping_valid & ping_ready;
  assign ping_rows = !discard & !ping_dropped & (ping_row_first <= ping_row_last);

  // tile boundaries and discard state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_first <= 1'b1;
      set_ready <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (accept) begin
        tile_first <= ping_last;
        set_ready <= 1'b0;
      end else if (set_choose) begin
        set_ready <= 1'b1;
      end
      if (discard) begin
        discard <= !(accept & ping_last);
      end else begin
        discard <= resync_request;
      end
    end
  end

  assign status_resync = discard;

  // tile memory clear after a discard
  // the walked pings of the cut tile are still in the tile memory, so the end of a discard restarts the
  // accumulators' initialization pass once the walk pipeline and any readout are done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_waiting <= 1'b0;
    end else if (discard & accept & ping_last) begin
      clear_waiting <= 1'b1;
    end else if (clear_request) begin
      clear_waiting <= 1'b0;
    end
  end

  assign clear_request = clear_waiting & !pipeline_busy & !readout_busy & (tile_state == TILE_OPEN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_busy[0] <= 1'b0;
      entry_busy[1] <= 1'b0;
      entry_next <= 1'b0;
    end else begin
      if (slot_end[SEGMENT_STAGE]) begin
        entry_busy[slot_entry[SEGMENT_STAGE]] <= 1'b0;
      end
      if (accept & ping_rows) begin
        entry_busy[entry_next] <= 1'b1;
        entry_next <= !entry_next;
      end
    end
  end

  // the next free entry follows the offered ping, so acceptance itself loads nothing there
  always_ff @(posedge clk) begin
    if (!entry_busy[entry_next]) begin
      entry_px[entry_next] <= ping_px;
      entry_py[entry_next] <= ping_py;
      entry_h0_square[entry_next] <= square(ping_h0);
      entry_h1_square[entry_next] <= square(ping_h1);
      entry_half[entry_next] <= ping_half;
    end
  end

  // row generator, one footprint row a cycle
  assign generator_last = generator_row == generator_row_last;
  assign row_lo = 11'(generator_base_lo) + 11'(generator_step_lo >>> 3);
  assign row_hi = 11'(generator_base_hi) + 11'(generator_step_hi >>> 3);
  assign row_lo_clipped = clip(row_lo);
  assign row_hi_clipped = clip(row_hi);
  assign generator_emit = generator_active & (!next_valid | next_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generator_active <= 1'b0;
    end else if (accept & ping_rows) begin
      generator_active <= 1'b1;
    end else if (generator_emit & generator_last) begin
      generator_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & ping_rows) begin
      generator_row <= ping_row_first;
      generator_row_last <= ping_row_last;
      generator_odd <= 1'b0;
      generator_base_lo <= 9'($signed(ping_centre)) + 9'($signed(cfg_foot_lo0));
      generator_base_hi <= 9'($signed(ping_centre)) + 9'($signed(cfg_foot_hi0));
      generator_step_lo <= '0;
      generator_step_hi <= '0;
      generator_entry <= entry_next;
    end else if (generator_emit) begin
      generator_row <= generator_row + 5'd1;
      generator_odd <= !generator_odd;
      generator_step_lo <= generator_step_lo + 13'($signed(cfg_slope_lo));
      generator_step_hi <= generator_step_hi + 13'($signed(cfg_slope_hi));
    end
  end

  // next row, walked from lo to hi on even rows of the footprint and back on odd ones
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (generator_emit) begin
      next_valid <= 1'b1;
    end else if (next_taken) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (generator_emit) begin
      next_row <= generator_row;
      next_start <= generator_odd ? row_hi_clipped : row_lo_clipped;
      next_finish <= generator_odd ? row_lo_clipped : row_hi_clipped;
      next_descending <= generator_odd;
      next_empty <= (row_lo > 11'sd31) | (row_hi < 11'sd0) | (row_lo_clipped > row_hi_clipped);
      next_end <= generator_last;
      next_entry <= generator_entry;
    end
  end

  // bubble rule against the last three slots
  assign match_first = slot_valid[0] & (slot_row[0] == candidate_row) & (slot_col[0] == candidate_col);
  assign match_second = slot_valid[1] & (slot_row[1] == candidate_row) & (slot_col[1] == candidate_col);
  assign match_third = slot_valid[2] & (slot_row[2] == candidate_row) & (slot_col[2] == candidate_col);
  assign needs_read = !(match_first | match_second | match_third);
  assign conflict = needs_read & slot_valid[2]
                  & ((slot_row[2][0] ^ slot_col[2][0]) == (candidate_row[0] ^ candidate_col[0]));
  assign issue_pixel = candidate_valid & !candidate_empty & !conflict;
  assign bubble = candidate_valid & !candidate_empty & conflict;
  assign row_done = candidate_valid & (candidate_empty | (!conflict & (candidate_col == candidate_finish)));
  assign next_taken = !candidate_valid | row_done;

  always_comb begin
    if (match_first) begin
      forward = 2'd1;
    end else if (match_second) begin
      forward = 2'd2;
    end else if (match_third) begin
      forward = 2'd3;
    end else begin
      forward = 2'd0;
    end
  end

  // candidate pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (next_taken) begin
      candidate_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (next_taken) begin
      candidate_row <= next_row;
      candidate_col <= next_start;
      candidate_finish <= next_finish;
      candidate_descending <= next_descending;
      candidate_empty <= next_empty;
      candidate_end <= next_end;
      candidate_entry <= next_entry;
    end else if (issue_pixel) begin
      candidate_col <= candidate_descending ? candidate_col - 5'd1 : candidate_col + 5'd1;
    end
  end

  // slot pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= WRITE_STAGE; k++) begin
        slot_valid[k] <= 1'b0;
      end
      for (int k = 0; k <= SEGMENT_STAGE; k++) begin
        slot_end[k] <= 1'b0;
      end
    end else begin
      slot_valid[0] <= issue_pixel;
      slot_end[0] <= candidate_end & row_done;
      for (int k = 1; k <= WRITE_STAGE; k++) begin
        slot_valid[k] <= slot_valid[k-1];
      end
      for (int k = 1; k <= SEGMENT_STAGE; k++) begin
        slot_end[k] <= slot_end[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_row[0] <= candidate_row;
    slot_col[0] <= candidate_col;
    slot_forward[0] <= forward;
    slot_entry[0] <= candidate_entry;
    for (int k = 1; k <= UPDATE_STAGE; k++) begin
      slot_row[k] <= slot_row[k-1];
      slot_col[k] <= slot_col[k-1];
      slot_forward[k] <= slot_forward[k-1];
    end
    for (int k = 1; k <= SEGMENT_STAGE; k++) begin
      slot_entry[k] <= slot_entry[k-1];
    end
  end

  // pixel geometry
  logic [12:0]        x_product;
  logic [12:0]        y_product;
  logic signed [14:0] dx;
  logic signed [14:0] dy;
  logic [14:0]        dx_magnitude;
  logic [14:0]        dy_magnitude;
  logic [10:0]        x_distance;
  logic [10:0]        y_distance;
  logic               far;

  assign dx_magnitude = dx[14] ? 15'(-dx) : 15'(dx);
  assign dy_magnitude = dy[14] ? 15'(-dy) : 15'(dy);

  always_ff @(posedge clk) begin
    x_product <= slot_col[0] * cfg_pitch;
    y_product <= slot_row[0] * cfg_pitch;
    dx <= $signed({2'b00, x_product}) - 15'($signed(entry_px[slot_entry[1]]));
    dy <= $signed({2'b00, y_product}) - 15'($signed(entry_py[slot_entry[1]]));
    x_distance <= dx_magnitude[10:0];
    y_distance <= dy_magnitude[10:0];
    far <= (dx_magnitude > 15'd2043) | (dy_magnitude > 15'd2043);
    distance_square <= 23'(square(x_distance)) + 23'(square(y_distance));
    distance_far <= far;
    height0_square <= entry_h0_square[slot_entry[3]];
    height1_square <= entry_h1_square[slot_entry[3]];
  end

  // segment read
  always_ff @(posedge clk) begin
    segment_half <= entry_half[slot_entry[SEGMENT_STAGE-1]];
  end

  assign segment_valid = slot_valid[SEGMENT_STAGE];

  // accumulator updates
  assign update_valid = slot_valid[UPDATE_STAGE];
  assign update_bank = slot_row[UPDATE_STAGE][0] ^ slot_col[UPDATE_STAGE][0];
  assign update_word = {slot_row[UPDATE_STAGE], slot_col[UPDATE_STAGE][4:1]};
  assign update_forward = slot_forward[UPDATE_STAGE];

  // half release
  // a ping without rows releases its half at once, after any release from the slot pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      if (accept & !ping_dropped & !ping_rows) begin
        release_pending <= 1'b1;
      end else if (!slot_end[SEGMENT_STAGE]) begin
        release_pending <= 1'b0;
      end
      release_valid <= slot_end[SEGMENT_STAGE] | release_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      release_pending_half <= ping_half;
    end
    release_half <= slot_end[SEGMENT_STAGE] ? entry_half[slot_entry[SEGMENT_STAGE]] : release_pending_half;
  end

  // tile end and readout wait
  always_comb begin
    pipeline_busy = generator_active | next_valid | candidate_valid;
    for (int k = 0; k <= WRITE_STAGE; k++) begin
      pipeline_busy = pipeline_busy | slot_valid[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_state <= TILE_OPEN;
      readout_seen <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      tile_done <= 1'b0;
      case (tile_state)
        TILE_OPEN: begin
          if (accept & ping_last & !discard) begin
            tile_state <= TILE_DRAIN;
          end
        end
        TILE_DRAIN: begin
          if (!pipeline_busy) begin
            tile_done <= 1'b1;
            readout_seen <= 1'b0;
            tile_state <= TILE_READOUT;
          end
        end
        default: begin
          if (readout_busy) begin
            readout_seen <= 1'b1;
          end else if (readout_seen) begin
            tile_state <= TILE_OPEN;
          end
        end
      endcase
    end
  end

  // counters and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_bubble <= 1'b0;
      count_ping <= 1'b0;
    end else begin
      count_bubble <= bubble;
      count_ping <= accept & !ping_dropped & !discard;
    end
  end

  // status bits show the state of the cycle, so no hand-off leaves a cycle without one: a ping's walk starts in
  // the cycle after the take that clears its HELD count, the tile end shows until the readout has started, and
  // a clear after a discard shows until the initialization pass has started
  assign status_walk = pipeline_busy | (tile_state == TILE_DRAIN) | ((tile_state == TILE_READOUT) & !readout_seen);
  assign status_clear = clear_waiting;

  assign count_update = slot_valid[0];

endmodule
