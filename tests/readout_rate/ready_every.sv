`timescale 1ns/1ps

module ready_every;

  localparam int TILES = 1024;
  localparam int BLOCK_ROWS = 8;
  localparam real DRIVE_DELAY = 1.0;

  bpp_tb bpp_tb ();

  int every = 1;

  // tiles started by tile_done and tiles whose last beat has been taken
  int started = 0;
  int finished = 0;

  // m_axis_tready high one cycle in every N from a tile's end until its last beat is taken
  logic pacing = 1'b0;
  logic forced = 1'b0;
  logic drive = 1'b1;
  int pace_phase = 0;
  int pace_faults = 0;

  always @(posedge bpp_tb.clk) begin
    #(DRIVE_DELAY);
    if (pacing) begin
      forced = 1'b1;
      if (pace_phase == every - 1) begin
        force bpp_tb.m_axis_tready = 1'b1;
        drive = 1'b1;
        pace_phase = 0;
      end else begin
        force bpp_tb.m_axis_tready = 1'b0;
        drive = 1'b0;
        pace_phase++;
      end
    end else if (forced) begin
      // a released variable keeps its forced value, so the force ends high, where the bench holds it
      force bpp_tb.m_axis_tready = 1'b1;
      release bpp_tb.m_axis_tready;
      drive = 1'b1;
      forced = 1'b0;
      pace_phase = 0;
    end
  end

  // readout of each tile
  longint tile_start [TILES];
  longint first_read [TILES];
  longint last_first_read [TILES];
  longint first_second_read [TILES];
  longint last_read [TILES];
  int reads [TILES];
  logic [31:0] length [TILES];
  logic length_seen [TILES];
  logic load_next = 1'b0;

  // block rows: phases complete, first second-pass read of row 4 * br, first unwrap in that row
  longint phase_ready [TILES][BLOCK_ROWS];
  longint row_read [TILES][BLOCK_ROWS];
  longint row_unwrap [TILES][BLOCK_ROWS];
  int phase_count [BLOCK_ROWS];
  int early_pushes = 0;
  int late_pushes = 0;

  // phases stored before the first pop of each shift register, which is read from its far end
  int early_before_pop [TILES];
  int late_before_pop [TILES];
  longint early_full [TILES];
  longint late_full [TILES];
  longint early_pop [TILES];
  longint late_pop [TILES];

  // output beats of each tile
  longint first_valid [TILES];
  longint first_beat [TILES];
  longint last_beat = 0;
  int beats = 0;
  int gap_min = 0;
  int gap_max = 0;
  int lost_slots = 0;

  // over the run
  longint second_reads = 0;
  longint beats_taken = 0;
  int level_max = 0;
  int store_max = 0;
  int flight_max = 0;
  int failures = 0;
  int order_faults = 0;
  int run_gap_min = 1 << 30;
  int run_gap_max = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int length_min = 1 << 30;
  int length_max = 0;
  int first_pass_max = 0;
  int second_pass_max = 0;
  real beat_cycles_max = 0.0;
  longint margin_read [BLOCK_ROWS];
  longint margin_unwrap [BLOCK_ROWS];
  int margin_tile [BLOCK_ROWS];
  longint early_margin = 0;
  longint late_margin = 0;
  int shift_tile = 0;

  function automatic int smaller(input int a, input int b);
    return a < b ? a : b;
  endfunction

  function automatic int larger(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // the first pass sends no beats, so a sink that takes one beat every N cycles can stretch only the second
  function automatic int bound();
    return 1024 * (every + 1);
  endfunction

  function automatic void readout_start(input int t, input longint now);
    tile_start[t] = now;
    first_read[t] = -1;
    last_first_read[t] = -1;
    first_second_read[t] = -1;
    last_read[t] = -1;
    reads[t] = 0;
    length[t] = '0;
    length_seen[t] = 1'b0;
    first_valid[t] = -1;
    first_beat[t] = -1;
    for (int br = 0; br < BLOCK_ROWS; br++) begin
      phase_ready[t][br] = -1;
      row_read[t][br] = -1;
      row_unwrap[t][br] = -1;
      phase_count[br] = 0;
    end
    early_pushes = 0;
    late_pushes = 0;
    early_before_pop[t] = -1;
    late_before_pop[t] = -1;
    early_full[t] = -1;
    late_full[t] = -1;
    early_pop[t] = -1;
    late_pop[t] = -1;
  endfunction

  function automatic void tile_end(input int t);
    int latency;
    int first_pass;
    int second_pass;
    real beat_cycles;
    logic failed;
    latency = int'(first_valid[t] - first_second_read[t]);
    first_pass = int'(last_first_read[t] - first_read[t] + 1);
    second_pass = int'(last_read[t] - first_second_read[t] + 1);
    beat_cycles = real'(last_beat - first_beat[t]) / real'(beats - 1);
    failed = 1'b0;
    $display("tile %0d: READOUT_CYCLES %0d, %0d reads in %0d cycles (passes %0d and %0d), %0d beats %0d to %0d cycles apart (%0.2f on average, %0d ready cycles without a beat), read to beat %0d",
             t, length[t], reads[t], int'(last_read[t] - first_read[t] + 1), first_pass, second_pass, beats, gap_min,
             gap_max, beat_cycles, lost_slots, latency);
    if (!length_seen[t]) begin
      failed = 1'b1;
      $display("READOUT_RATE FAIL tile %0d: last beat taken before readout_done", t);
    end else if (every == 1 && length[t] != 32'd2048) begin
      failed = 1'b1;
      $display("READOUT_RATE FAIL tile %0d: READOUT_CYCLES %0d with m_axis_tready held high, exactly 2048 required", t,
               length[t]);
    end else if (length[t] > 32'(bound())) begin
      failed = 1'b1;
      $display("READOUT_RATE FAIL tile %0d: READOUT_CYCLES %0d with m_axis_tready high one cycle in every %0d, bound %0d",
               t, length[t], every, bound());
    end
    if (beats != 1024) begin
      failed = 1'b1;
      $display("READOUT_RATE FAIL tile %0d: %0d beats, 1024 expected", t, beats);
    end else if (every == 1 && gap_max != 1) begin
      failed = 1'b1;
      $display("READOUT_RATE FAIL tile %0d: beats %0d to %0d cycles apart with m_axis_tready held high, one a cycle required",
               t, gap_min, gap_max);
    end
    if (failed)
      failures++;
    if (early_before_pop[t] != 56 || late_before_pop[t] != 8) begin
      order_faults++;
      $display("tile %0d: %0d and %0d block phases stored before the first pops, 56 and 8 expected", t,
               early_before_pop[t], late_before_pop[t]);
    end
    run_gap_min = smaller(run_gap_min, gap_min);
    run_gap_max = larger(run_gap_max, gap_max);
    latency_min = smaller(latency_min, latency);
    latency_max = larger(latency_max, latency);
    length_min = smaller(length_min, int'(length[t]));
    length_max = larger(length_max, int'(length[t]));
    first_pass_max = larger(first_pass_max, first_pass);
    second_pass_max = larger(second_pass_max, second_pass);
    if (beat_cycles > beat_cycles_max)
      beat_cycles_max = beat_cycles;
    if (t == 0 || early_pop[t] - early_full[t] < early_margin) begin
      early_margin = early_pop[t] - early_full[t];
      late_margin = late_pop[t] - late_full[t];
      shift_tile = t;
    end
    for (int br = 0; br < BLOCK_ROWS; br++) begin
      if (t == 0 || row_read[t][br] - phase_ready[t][br] < margin_read[br]) begin
        margin_read[br] = row_read[t][br] - phase_ready[t][br];
        margin_tile[br] = t;
      end
      if (t == 0 || row_unwrap[t][br] - phase_ready[t][br] < margin_unwrap[br])
        margin_unwrap[br] = row_unwrap[t][br] - phase_ready[t][br];
    end
  endfunction

  // sampled at the falling edge, as the bench does; a read seen here is made at the next rising edge
  always @(negedge bpp_tb.clk) begin
    longint now;
    int t;
    int b;
    int gap;
    logic taken;
    logic [9:0] pixel;
    now = bpp_tb.cycle;
    taken = bpp_tb.m_axis_tvalid && bpp_tb.m_axis_tready;

    // the simulator has been seen to merge forces of constants into one that does not hold, so the pacing is checked
    if (forced && bpp_tb.m_axis_tready !== drive)
      pace_faults++;

    if (!bpp_tb.rst_n) begin
      pacing = 1'b0;
      started = finished;
    end else begin
      if (bpp_tb.dut.u_interf.tile_done && started < TILES) begin
        readout_start(started, now);
        started++;
      end
      t = started - 1;
      b = finished;

      if (started > finished) begin
        // reads
        pixel = bpp_tb.dut.u_interf.read_pixel;
        if (bpp_tb.dut.u_interf.read_now) begin
          if (first_read[t] < 0)
            first_read[t] = now;
          last_read[t] = now;
          reads[t]++;
          if (!bpp_tb.dut.u_interf.read_pass) begin
            last_first_read[t] = now;
          end else begin
            second_reads++;
            if (first_second_read[t] < 0)
              first_second_read[t] = now;
            if (pixel[6:0] == 7'd0)
              row_read[t][pixel[9:7]] = now;
          end
        end

        // block phases, from the main arctangent for rows 0 to 6 and the small one for row 7
        if (bpp_tb.dut.u_interf.pipe_tick) begin
          if (bpp_tb.dut.u_interf.early_push) begin
            phase_count[early_pushes / 8]++;
            if (phase_count[early_pushes / 8] == 8)
              phase_ready[t][early_pushes / 8] = now;
            early_pushes++;
            if (early_pushes == 56)
              early_full[t] = now;
          end
          if (bpp_tb.dut.u_interf.small_out_valid) begin
            phase_count[7]++;
            if (phase_count[7] == 8)
              phase_ready[t][7] = now;
            late_pushes++;
            if (late_pushes == 8)
              late_full[t] = now;
          end
          if (bpp_tb.dut.u_interf.early_pop && early_pop[t] < 0) begin
            early_pop[t] = now;
            early_before_pop[t] = early_pushes;
          end
          if (bpp_tb.dut.u_interf.late_pop && late_pop[t] < 0) begin
            late_pop[t] = now;
            late_before_pop[t] = late_pushes;
          end
          pixel = bpp_tb.dut.u_interf.unwrap_pixel;
          if (bpp_tb.dut.u_interf.phase_pop && pixel[6:0] == 7'd0)
            row_unwrap[t][pixel[9:7]] = now;
        end

        // READOUT_CYCLES is loaded at the edge that ends readout_done and read in the cycle after
        if (load_next) begin
          length[t] = bpp_tb.dut.u_regs.counter[2];
          length_seen[t] = 1'b1;
          load_next = 1'b0;
        end
        if (bpp_tb.dut.u_interf.readout_done)
          load_next = 1'b1;

        // output slice and beats
        level_max = larger(level_max, int'(bpp_tb.dut.u_emit.level));
        store_max = larger(store_max, int'(bpp_tb.dut.u_emit.store_count));
        flight_max = larger(flight_max, int'(second_reads - beats_taken));
        if (bpp_tb.m_axis_tvalid && bpp_tb.m_axis_tuser && first_valid[b] < 0)
          first_valid[b] = now;
        if (bpp_tb.m_axis_tready && !bpp_tb.m_axis_tvalid && first_valid[b] >= 0)
          lost_slots++;
        if (taken) begin
          if (bpp_tb.m_axis_tuser) begin
            first_beat[b] = now;
            beats = 0;
            gap_min = 1 << 30;
            gap_max = 0;
            lost_slots = 0;
          end else begin
            gap = int'(now - last_beat);
            gap_min = smaller(gap_min, gap);
            gap_max = larger(gap_max, gap);
          end
          last_beat = now;
          beats++;
          beats_taken++;
          if (bpp_tb.m_axis_tlast) begin
            tile_end(b);
            finished++;
          end
        end
      end
      pacing = started > finished;
    end
  end

  initial begin
    void'($value$plusargs("ready_every=%d", every));
    if (every < 1) begin
      $display("READOUT_RATE FAIL ready_every %0d", every);
      $finish(0);
    end
    $display("readout rate: m_axis_tready high one cycle in every %0d from each tile end to its last beat", every);
  end

  final begin
    $display("FIGURE readout_rate_every %0d", every);
    $display("FIGURE readout_rate_tiles %0d", finished);
    $display("FIGURE readout_rate_bound %0d", bound());
    $display("FIGURE readout_rate_reference %0d", 2048 * every);
    if (finished > 0) begin
      $display("FIGURE readout_rate_cycles %0d %0d", length_min, length_max);
      $display("FIGURE readout_rate_pass_cycles %0d %0d", first_pass_max, second_pass_max);
      $display("FIGURE readout_rate_beat_gap %0d %0d", run_gap_min, run_gap_max);
      $display("FIGURE readout_rate_beat_cycles %0.3f", beat_cycles_max);
      $display("FIGURE readout_rate_read_to_beat %0d %0d", latency_min, latency_max);
      $display("FIGURE readout_rate_output_level %0d", level_max);
      $display("FIGURE readout_rate_store_entries %0d", store_max);
      $display("FIGURE readout_rate_in_flight %0d", flight_max);
      for (int br = 0; br < BLOCK_ROWS; br++)
        $display("FIGURE block_row %0d phase_ready %0d row_read %0d row_unwrap %0d margin %0d %0d", br,
                 phase_ready[margin_tile[br]][br] - tile_start[margin_tile[br]],
                 row_read[margin_tile[br]][br] - tile_start[margin_tile[br]],
                 row_unwrap[margin_tile[br]][br] - tile_start[margin_tile[br]], margin_read[br], margin_unwrap[br]);
      $display("FIGURE block_phases_early full %0d first_pop %0d margin %0d", early_full[shift_tile] - tile_start[shift_tile],
               early_pop[shift_tile] - tile_start[shift_tile], early_margin);
      $display("FIGURE block_phases_late full %0d first_pop %0d margin %0d", late_full[shift_tile] - tile_start[shift_tile],
               late_pop[shift_tile] - tile_start[shift_tile], late_margin);
      $display("FIGURE block_phase_order_faults %0d", order_faults);
    end
    $display("FIGURE readout_rate_pace_faults %0d", pace_faults);
    if (finished == 0)
      $display("READOUT_RATE FAIL no tile paced");
    else if (pace_faults > 0)
      $display("READOUT_RATE FAIL m_axis_tready off the pacing in %0d cycles", pace_faults);
    else if (started != finished)
      $display("READOUT_RATE FAIL %0d tiles started, %0d ended", started, finished);
    else if (failures > 0)
      $display("READOUT_RATE FAIL %0d of %0d tiles, READOUT_CYCLES %0d to %0d, bound %0d, beats %0.2f cycles apart on average",
               failures, finished, length_min, length_max, bound(), beat_cycles_max);
    else
      $display("READOUT_RATE PASS %0d tiles, READOUT_CYCLES %0d to %0d with m_axis_tready high one cycle in every %0d, bound %0d",
               finished, length_min, length_max, every, bound());
  end

endmodule
