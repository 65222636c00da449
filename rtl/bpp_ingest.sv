module bpp_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // input stream
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  // segment writes, port A of all four banks
  output logic        segment_write_even,
  output logic        segment_write_odd,
  output logic [8:0]  segment_write_address,
  output logic [31:0] segment_write_data0,
  output logic [31:0] segment_write_data1,

  // ping records
  output logic        ping_valid,
  input  logic        ping_ready,
  output logic [11:0] ping_px,
  output logic [11:0] ping_py,
  output logic [10:0] ping_h0,
  output logic [10:0] ping_h1,
  output logic [6:0]  ping_centre,
  output logic [4:0]  ping_row_first,
  output logic [4:0]  ping_row_last,
  output logic        ping_last,
  output logic        ping_half,
  output logic        ping_dropped,

  // half release from the walker
  input  logic        release_valid,
  input  logic        release_half,

  output logic [1:0]  status_held,
  output logic        count_malformed
);

  // pin register, loaded whenever ready is high
  logic        pin_valid;
  logic [63:0] pin_data;
  logic        pin_user;
  logic        pin_last;

  // one-beat skid for a header that waits for a half
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_user;
  logic        skid_last;
  logic        skid_clk;

  // ping being received
  logic        receiving;
  logic [8:0]  sample_count;
  logic        current_half;
  logic        current_last;
  logic        current_entry;
  logic        last_half;
  logic [1:0]  half_busy;

  // ping queue, two records in arrival order
  logic [1:0]  queue_count;
  logic        queue_head;
  logic [1:0]  entry_complete;
  logic [1:0]  entry_dropped;
  logic [64:0] entry_word [2];

  // beat at the head of the input
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_user;
  logic        beat_last;

  assign beat_valid = skid_valid | pin_valid;
  assign beat_data  = skid_valid ? skid_data : pin_data;
  assign beat_user  = skid_valid ? skid_user : pin_user;
  assign beat_last  = skid_valid ? skid_last : pin_last;

  // beat decode
  logic       header;
  logic       sample;
  logic       final_sample;
  logic       room;
  logic       free_half;
  logic       start;
  logic       blocked;
  logic       drop;
  logic       complete;
  logic       write_sample;
  logic       stray_last;
  logic       malformed;
  logic [1:0] available;
  logic       new_half;
  logic       new_entry;
  logic       pop;

  assign header       = beat_valid & beat_user;
  assign sample       = beat_valid & ~beat_user;
  assign final_sample = (sample_count == 9'd511);
  assign available    = ~half_busy | ({current_half, ~current_half} & {2{receiving}});
  assign free_half    = |available;

  // a header while a ping is incomplete drops that ping first, which frees its queue entry unless it ends a tile
  assign room         = receiving ? ((queue_count - {1'b0, ~current_last}) < 2'd2) : (queue_count < 2'd2);
  assign start        = header & free_half & room;
  assign blocked      = header & ~start;
  assign drop         = receiving & ((header & start) | (sample & (beat_last ^ final_sample)));
  assign complete     = receiving & sample & beat_last & final_sample;
  assign write_sample = receiving & sample & ~(beat_last ^ final_sample);
  assign stray_last   = ~receiving & sample & beat_last;
  assign malformed    = drop | stray_last;
  assign new_half     = available[~last_half] ? ~last_half : last_half;
  assign pop          = ping_valid & ping_ready;

  // the receiving entry is the tail, so a drop that ends no tile simply takes it back
  logic [1:0] count_after_drop;

  assign count_after_drop = queue_count - {1'b0, drop & ~current_last};
  assign new_entry        = queue_head ^ count_after_drop[0];

  // segment writes
  assign segment_write_even    = write_sample & ~sample_count[0];
  assign segment_write_odd     = write_sample & sample_count[0];
  assign segment_write_address = {current_half, sample_count[8:1]};
  assign segment_write_data0   = beat_data[31:0];
  assign segment_write_data1   = beat_data[63:32];

  // input registers
  logic skid_next;
  logic receiving_next;
  logic [8:0] count_next;
  logic [1:0] busy_next;
  logic [1:0] queue_next;
  logic open_next;
  logic closing;

  assign skid_next = skid_valid ? blocked : (pin_valid & blocked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= s_axis_tready ? s_axis_tvalid : (pin_valid & skid_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tready) begin
      pin_data <= s_axis_tdata;
      pin_user <= s_axis_tuser;
      pin_last <= s_axis_tlast;
    end
  end

  bpp_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (~skid_valid & pin_valid & blocked),
    .scan_enable(scan_enable),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= pin_data;
    skid_user <= pin_user;
    skid_last <= pin_last;
  end

  // ready looks one beat ahead: a beat taken in this cycle may be the last sample that fills both halves; with no
  // beat taken, ready stays high
  assign receiving_next = start | (receiving & ~drop & ~complete);
  assign count_next     = start ? 9'd0 : (sample_count + {8'd0, write_sample});
  assign busy_next      = (half_busy
                         & ~({current_half, ~current_half} & {2{drop}})
                         & ~({release_half, ~release_half} & {2{release_valid}}))
                        | ({new_half, ~new_half} & {2{start}});
  assign queue_next     = count_after_drop + {1'b0, start} - {1'b0, pop};
  assign closing        = s_axis_tready & s_axis_tvalid & (count_next == 9'd511)
                        & ~(~busy_next[~(start ? new_half : current_half)] & (queue_next < 2'd2));
  assign open_next      = receiving_next ? ~closing : (~&busy_next & (queue_next < 2'd2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid    <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      skid_valid    <= skid_next;
      s_axis_tready <= ~skid_next & open_next;
    end
  end

  // ping state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving       <= 1'b0;
      sample_count    <= 9'd0;
      current_half    <= 1'b0;
      current_last    <= 1'b0;
      current_entry   <= 1'b0;
      last_half       <= 1'b1;
      half_busy       <= 2'b00;
      count_malformed <= 1'b0;
    end else begin
      receiving       <= receiving_next;
      sample_count    <= count_next;
      half_busy       <= busy_next;
      count_malformed <= malformed;
      if (start) begin
        current_half  <= new_half;
        current_last  <= beat_data[63];
        current_entry <= new_entry;
        last_half     <= new_half;
      end
    end
  end

  // ping queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count    <= 2'd0;
      queue_head     <= 1'b0;
      entry_complete <= 2'b00;
      entry_dropped  <= 2'b00;
    end else begin
      queue_count <= queue_next;
      queue_head  <= queue_head ^ pop;
      for (int i = 0; i < 2; i++) begin
        if (start && new_entry == 1'(i)) begin
          entry_complete[i] <= 1'b0;
          entry_dropped[i]  <= 1'b0;
        end else if ((drop | complete) && current_entry == 1'(i)) begin
          entry_complete[i] <= 1'b1;
          entry_dropped[i]  <= drop;
        end
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] word;

    bpp_clock_gate u_gate (
      .clk        (clk),
      .enable     (start & (new_entry == 1'(i))),
      .scan_enable(scan_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {new_half, beat_data};
    end

    assign entry_word[i] = word;
  end

  // record at the head of the queue
  logic [64:0] head_word;
  logic [1:0]  entry_held;

  assign head_word      = entry_word[queue_head];
  assign ping_valid     = (queue_count != 2'd0) & entry_complete[queue_head];
  assign ping_px        = head_word[11:0];
  assign ping_py        = head_word[23:12];
  assign ping_h0        = head_word[34:24];
  assign ping_h1        = head_word[45:35];
  assign ping_centre    = head_word[52:46];
  assign ping_row_first = head_word[57:53];
  assign ping_row_last  = head_word[62:58];
  assign ping_last      = head_word[63];
  assign ping_half      = head_word[64];
  assign ping_dropped   = entry_dropped[queue_head];

  // pings received and not yet taken by the walker
  assign entry_held[0] = entry_complete[queue_head] & ~entry_dropped[queue_head] & (queue_count != 2'd0);
  assign entry_held[1] = entry_complete[~queue_head] & ~entry_dropped[~queue_head] & (queue_count == 2'd2);
  assign status_held   = {1'b0, entry_held[0]} + {1'b0, entry_held[1]};

endmodule
