  // output held low for some cycles once a tile's beat index reaches pixel
  task automatic hold_output_at(input int tile, input int pixel, input int cycles);
    wait (expect_index >= tile * TILE_BEATS + pixel);
    clk_step();
    m_axis_tready <= 1'b0;
    repeat (cycles) clk_step();
    m_axis_tready <= 1'b1;
  endtask

  // test: m_axis_tready low across a tile end, with the next tile's pings queued and with none behind it
  task automatic test_drain();
    load_case("drain");
    power_up(1'b0);
    wait_init_done();
    arm_case_output();
    fork
      run_script();
      begin
        hold_output_at(0, 1010, 300);
        hold_output_at(1, 1023, 200);
        hold_output_at(2, 1023, 400);
        hold_output_at(3, 1000, 250);
      end
    join
    finish_case();
    zero_tile("drain, tile after the case");
  endtask

  // a write whose address phase ends at the given hclk edge after the fabric reset's release
  task automatic early_write(input int edge_number);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] seen;
    logic [31:0] status;
    logic done;
    logic error;
    real start;
    string what;
    write_okay(ADDR_CONTROL, shadow_value(ADDR_CONTROL) | COMMIT);
    read_okay(ADDR_PITCH, old_value);
    new_value = {24'b0, old_value[7:0] ^ 8'(random_range(1, 255))};
    what = $sformatf("write at hclk edge %0d after the fabric reset", edge_number);
    bus_acquire();
    wait_until($realtime + random_offset(0.5, 19.5));
    start = $realtime;
    hresetn = 1'b0;
    wait_until(start + fabric_reset_minimum() + random_offset(0.0, 20.0));
    fabric_release();
    repeat (edge_number - 1) hclk_step();
    plan_add(1'b1, NONSEQ, 1'b1, ADDR_PITCH, 3'd2, new_value, 1'b0, 1'b0, '0, '0);
    ahb_execute(1'b1);
    done = transfers[0].done;
    error = transfers[0].error;
    bus_release();
    if (!done)
      fail({what, ": not completed"});
    else if (edge_number < FABRIC_RELEASE_EDGES && !error)
      fail({what, ": answered OKAY, expected ERROR"});
    else if (edge_number >= FABRIC_RELEASE_EDGES && error)
      fail({what, ": answered ERROR, expected OKAY"});
    if (done && !error)
      shadow_write(ADDR_PITCH, new_value);
    wait_hclk(2);
    read_okay(ADDR_PITCH, seen);
    if (seen != shadow_value(ADDR_PITCH))
      fail($sformatf("%s: PITCH reads %h, expected %h (old %h, written %h)", what, seen, shadow_value(ADDR_PITCH),
                     old_value, new_value));
    if (done && error) begin
      read_okay(ADDR_STATUS, status);
      if (status[CHANGED_BIT])
        fail($sformatf("%s: answered ERROR, but STATUS %h shows CHANGED", what, status));
    end
  endtask

  // test: accesses in the first hclk cycles after a synchronous release of hresetn, with the core running
  task automatic test_release();
    power_up(1'b0);
    wait_init_done();
    for (int round = 0; round < 3; round++)
      for (int edge_number = 1; edge_number <= FABRIC_RELEASE_EDGES; edge_number++)
        early_write(edge_number);
    check_registers("registers after the early writes");
  endtask

  function automatic logic [31:0] random_set_value(input logic [11:0] addr);
    return random32() & write_mask(addr);
  endfunction

  // test: the register set, staged and committed
  task automatic test_sets();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] expected;
    load_case("sets");
    power_up(1'b0);
    wait_init_done();

    // a first set, committed and taken by a tile
    bus_acquire();
    for (int i = 0; i < row_count; i++)
      plan_write(ADDR_COEF + 12'(4 * i), random32());
    plan_write(ADDR_READ_SHIFT, random32());
    plan_write(ADDR_CONTROL, RUN | COMMIT);
    plan_read(ADDR_STATUS);
    plan_run("first set");
    zero_tile("first set");

    // a change without a commit holds the tile's first ping with RUN at 1
    bus_acquire();
    plan_write(ADDR_PITCH, random32());
    for (int i = 0; i < row_count; i += 3)
      plan_write(ADDR_COEF + 12'(4 * i), random32());
    plan_write(ADDR_CONTROL, RUN);
    plan_read(ADDR_STATUS);
    plan_run("set changed, not committed");
    read_counters();
    for (int i = 0; i < counter_count; i++)
      counter_base[i] = counter_values[i];
    expect_mode = 0;
    send_empty_ping(1'b1, 1);
    wait_clk(600);
    expected = 32'h0000_0008 | status_flags();
    read_okay(ADDR_STATUS, status);
    if (status != expected)
      fail($sformatf("STATUS %h with a ping held by a change without a commit, expected %h", status, expected));
    read_okay(counter_address(PING_COUNT), value);
    if (value != counter_base[PING_COUNT])
      fail($sformatf("PING_COUNT %0d with the ping held by a change without a commit, expected %0d", value,
                     counter_base[PING_COUNT]));
    arm_zero_tile();
    write_okay(ADDR_CONTROL, RUN | COMMIT);
    finish_zero_tile("ping held until the commit");

    // a commit with nothing changed stages the same set, and the next tile takes it
    write_okay(ADDR_CONTROL, RUN | COMMIT);
    read_okay(ADDR_STATUS, status);
    if (status != 32'h0000_0020)
      fail($sformatf("STATUS %h after a commit with no change, expected STAGED alone", status));
    write_okay(ADDR_CONTROL, RUN | COMMIT);
    read_okay(ADDR_STATUS, status);
    if (status != 32'h0000_0020)
      fail($sformatf("STATUS %h after a second commit with no change, expected STAGED alone", status));
    zero_tile("commit with no change");

    // tile A under one set while the next set is written and committed, tile B under the next set
    core_reset_clean();
    arm_case_output();
    run_script();
    finish_case();
    zero_tile("sets, tile after the case");
  endtask

  // test: a core reset alone in mid-tile, then RESYNC
  task automatic test_resync();
    int headers;
    int beat;
    int cut_beat;
    logic [31:0] status;
    real start;
    load_case("resync");
    power_up(1'b0);
    wait_init_done();

    // the reset falls after 200 sample beats of the tile's second ping, while the upstream keeps sending
    headers = 0;
    beat = 0;
    cut_beat = -1;
    for (int pc = 0; pc < script_length && cut_beat < 0; pc++)
      if (script[pc][95:88] == 8'h00) begin
        if (script[pc][80]) begin
          headers++;
          if (headers == 2)
            cut_beat = beat + 1 + 200;
        end
        beat++;
      end
    arm_case_output();
    fork
      run_script();
      begin
        wait (script_beat_index >= cut_beat);
        wait_until($realtime + random_offset(0.5, 8.0));
        start = $realtime;
        rst_n = 1'b0;
        shadow_reset();
        wait_until(start + core_reset_minimum());
        rst_n = 1'b1;
        wait_core_access();
        wait_init_done();

        // the set again, from the script's writes ahead of its first beat
        for (int pc = 0; pc < script_length && script[pc][95:88] != 8'h00; pc++)
          if (script[pc][95:88] == 8'h01 && script[pc][43:32] != ADDR_CONTROL)
            write_okay(script[pc][43:32], script[pc][31:0]);
        write_okay(ADDR_CONTROL, COMMIT | RESYNC);
        write_okay(ADDR_CONTROL, RUN);
      end
    join
    finish_case();
    shadow[ADDR_STATUS[11:2]][RESYNC_BIT] = 1'b0;
    read_okay(ADDR_STATUS, status);
    if (status != 32'h0000_0000)
      fail($sformatf("STATUS %h after the tile that followed RESYNC, expected 0", status));
  endtask

  // test: a core reset after 500 pixels of a readout; the next tile leaves whole, marked by tuser
  task automatic test_cut();
    int cut_pixel;
    real start;
    power_up(1'b0);
    wait_init_done();
    program_zero_tile();
    arm_zero_tile();
    send_empty_ping(1'b1, 1);
    wait (expect_index >= 500);
    wait_until($realtime + 0.2);
    cut_pixel = expect_index;
    start = $realtime;
    core_reset_assert();
    if (cut_pixel != 500)
      fail($sformatf("%0d pixels taken when the core reset fell, expected 500", cut_pixel));
    wait_until(start + core_reset_minimum());
    rst_n = 1'b1;
    core_restart_offer(1'b0);
    script_abort = 1'b0;
    core_restart_finish("core reset after 500 pixels of a readout");
  endtask

  // collisions of one bridged access with one core event, aimed at a core cycle. Rising clk edge k (from 0) lies
  // at (2k + 1) * half_clk, and the cycle counter reads k + 1 after it
  localparam real AIM_CLEARANCE = 1.0;
  localparam int AIM_IDLE = 4;
  localparam int SWEEP_LOW = -1;
  localparam int SWEEP_HIGH = 5;
  localparam int TILE_SWEEP_LOW = 0;
  localparam int TILE_SWEEP_HIGH = 4;
  localparam logic [31:0] CLEAR = 32'h0000_0002;
  localparam logic [31:0] SETTLE_MASK = 32'h0000_00F8;

  function automatic longint clk_edge_after(input real when);
    longint k;
    k = longint'($rtoi((when - half_clk) / (2.0 * half_clk)));
    if (k < 0)
      k = 0;
    while (real'(2 * k + 1) * half_clk <= when)
      k++;
    while (k > 0 && real'(2 * k - 1) * half_clk > when)
      k--;
    return k;
  endfunction

  function automatic real clk_edge_distance(input real when);
    longint k;
    real later;
    real earlier;
    k = clk_edge_after(when);
    later = real'(2 * k + 1) * half_clk - when;
    earlier = (k > 0) ? when - real'(2 * k - 1) * half_clk : later;
    return (later < earlier) ? later : earlier;
  endfunction

  // the bridge raises its request at the edge that ends a read's address phase, or one hclk later for a write,
  // and the core performs the access at the third clk edge after it. Request edges within AIM_CLEARANCE of a clk
  // edge are skipped, so that no run depends on which of two close edges comes first. The beat is taken at the
  // clk edge that lies offset edges before the access
  task automatic aimed_collision(input logic write, input logic [11:0] addr, input logic [31:0] value, input int offset,
                                 input logic [63:0] beat_data, input logic beat_user, input logic beat_last,
                                 input string what, output logic [31:0] rdata);
    real request_time;
    longint access_edge;
    longint beat_edge;
    logic taken;
    bus_acquire();
    wait_hclk(AIM_IDLE);
    forever begin
      @(posedge hclk);
      request_time = $realtime + (write ? 4.0 : 3.0) * HCLK_PERIOD;
      if (clk_edge_distance(request_time) >= AIM_CLEARANCE)
        break;
    end
    access_edge = clk_edge_after(request_time) + 2;
    beat_edge = access_edge - longint'(offset);
    plan_add(1'b1, NONSEQ, write, addr, 3'd2, value, 1'b0, 1'b0, '0, '0);
    taken = 1'b0;
    fork
      begin
        wait_hclk(2);
        ahb_execute(1'b1);
      end
      begin
        if (cycle >= beat_edge)
          fail($sformatf("%s: beat edge %0d already passed at cycle %0d", what, beat_edge, cycle));
        wait (cycle == beat_edge);
        #(DRIVE_DELAY);
        s_axis_tdata <= beat_data;
        s_axis_tuser <= beat_user;
        s_axis_tlast <= beat_last;
        s_axis_tvalid <= 1'b1;
        @(posedge clk);
        taken = s_ready_q && rst_n;
        #(DRIVE_DELAY);
        drive_stream_idle();
      end
    join
    if (!taken)
      fail($sformatf("%s: beat not taken at its clk edge", what));
    if (!transfers[0].done || transfers[0].error)
      fail($sformatf("%s: %s of %h answered %s", what, direction_name(write), addr, outcome_name(transfers[0].done)));
    rdata = transfers[0].rdata;
    bus_release();
  endtask

  function automatic logic [63:0] empty_header(input logic last);
    logic [4:0] row_first;
    logic [4:0] row_last;
    logic [31:0] noise;
    logic [31:0] position;
    row_first = 5'(random_range(1, 31));
    row_last = 5'(random_range(0, int'(row_first) - 1));
    noise = random32();
    position = random32();
    return {last, row_last, row_first, noise[6:0], noise[28:18], noise[17:7], position[23:0]};
  endfunction

  // a header and the first sample beats of a ping, without tlast
  task automatic send_head(input logic [63:0] header, input int samples);
    logic accepted;
    send_beat(header, 1'b1, 1'b0, 1, 1'b0, accepted);
    for (int k = 0; k < samples; k++)
      send_beat({random32(), random32()}, 1'b0, 1'b0, 0, 1'b0, accepted);
    drive_stream_idle();
  endtask

  task automatic send_rest(input int first, input logic [31:0] seed);
    logic [31:0] state;
    logic accepted;
    state = seed;
    for (int k = 0; k < 512; k++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      if (k >= first)
        send_beat({state ^ 32'h5A5A_A5A5, state}, 1'b0, k == 511, (k == first && first > 0) ? 1 : 0, 1'b0, accepted);
    end
    drive_stream_idle();
  endtask

  // samples of a ping come from its seed, so that the same ping can be sent twice. A first sample beat that
  // aligns to the clock would let the header be taken twice, so the samples follow the header at once
  task automatic send_seeded_ping(input logic [63:0] header, input logic [31:0] seed);
    logic accepted;
    send_beat(header, 1'b1, 1'b0, 1, 1'b0, accepted);
    send_rest(0, seed);
  endtask

  // sample beats with tlast and no header, each a malformed event
  task automatic send_stray_beats(input int count);
    logic accepted;
    for (int k = 0; k < count; k++)
      send_beat({random32(), random32()}, 1'b0, 1'b1, k == 0 ? 1 : 0, 1'b0, accepted);
    drive_stream_idle();
  endtask

  // a new set staged and committed, taken by the next tile
  task automatic stage_new_set();
    for (int i = 0; i < 2; i++)
      write_okay(ADDR_COEF + 12'(4 * random_range(0, 31)), random32());
    write_okay(ADDR_CONTROL, RUN | COMMIT);
  endtask

  task automatic collide_tile_done(input string what);
    wait_output_done(what);
    wait_clk(50);
    wait_idle(what);
    expect_mode = 0;
  endtask

  // outcome classes of a sweep, one per offset; -1 for an outcome that no rule gives
  int sweep_outcome [0:15];
  int sweep_first [0:3];

  task automatic sweep_check(input int low, input int high, input int classes, input string what);
    string seen;
    logic ordered;
    ordered = 1'b1;
    seen = "";
    for (int c = 0; c < 4; c++)
      sweep_first[c] = 1000;
    for (int d = low; d <= high; d++) begin
      seen = {seen, $sformatf(" %0d", sweep_outcome[d - low])};
      if (sweep_outcome[d - low] < 0 || (d > low && sweep_outcome[d - low] < sweep_outcome[d - low - 1]))
        ordered = 1'b0;
      for (int c = 0; c < classes; c++)
        if (sweep_outcome[d - low] >= c && sweep_first[c] == 1000)
          sweep_first[c] = d;
    end
    $display("collide: %s, outcomes at offsets %0d to %0d:%s", what, low, high, seen);
    if (!ordered)
      fail($sformatf("%s: outcomes out of order or unknown:%s", what, seen));
    for (int c = 1; c < classes; c++)
      if (sweep_first[c] <= low || sweep_first[c] > high)
        fail($sformatf("%s: outcome %0d never seen or seen at the first offset:%s", what, c, seen));
  endtask

  // CLEAR against an increment of MALFORMED_COUNT: 0 when the clear comes first and the count reads 1, 1 when
  // it reads 0
  task automatic collide_clear(input int offset, output int outcome);
    logic [31:0] value;
    logic [31:0] unused;
    string what;
    what = $sformatf("CLEAR at offset %0d from a malformed beat", offset);
    send_stray_beats(3);
    aimed_collision(1'b1, ADDR_CONTROL, RUN | CLEAR, offset, {random32(), random32()}, 1'b0, 1'b1, what, unused);
    wait_clk(8);
    read_okay(counter_address(MALFORMED_COUNT), value);
    outcome = value == 32'd1 ? 0 : value == 32'd0 ? 1 : -1;
    if (outcome < 0)
      fail($sformatf("%s: MALFORMED_COUNT %0d, expected 0 or 1", what, value));
  endtask

  // a read of MALFORMED_COUNT against its increment from 1023 to 1024, which changes eleven bits
  task automatic collide_read(input int offset, output int outcome);
    logic [31:0] value;
    logic [31:0] seen;
    string what;
    what = $sformatf("read of MALFORMED_COUNT at offset %0d from a malformed beat", offset);
    write_okay(ADDR_CONTROL, RUN | CLEAR);
    send_stray_beats(1023);
    read_okay(counter_address(MALFORMED_COUNT), value);
    if (value != 32'd1023)
      fail($sformatf("%s: MALFORMED_COUNT %0d before the read, expected 1023", what, value));
    aimed_collision(1'b0, counter_address(MALFORMED_COUNT), '0, offset, {random32(), random32()}, 1'b0, 1'b1, what,
                    seen);
    outcome = seen == 32'd1023 ? 0 : seen == 32'd1024 ? 1 : -1;
    if (outcome < 0)
      fail($sformatf("%s: returned %h, neither %h nor %h", what, seen, 32'd1023, 32'd1024));
    wait_clk(8);
    read_okay(counter_address(MALFORMED_COUNT), value);
    if (value != 32'd1024)
      fail($sformatf("%s: MALFORMED_COUNT %0d afterwards, expected 1024", what, value));
  endtask

  // a COEF write against the take of a tile's first entry: 0 when the entry waits for a commit and the tile
  // takes the write, 1 when the tile takes the set without it
  task automatic collide_set_write(input int offset, output int outcome);
    logic [31:0] status;
    logic [31:0] unused;
    logic [11:0] addr;
    logic [31:0] value;
    int row;
    string what;
    what = $sformatf("COEF write at offset %0d from a tile's first entry", offset);
    stage_new_set();
    row = random_range(0, 31);
    addr = ADDR_COEF + 12'(4 * row);
    value = {16'b0, force_coef[row] ^ 16'h4000 ^ 16'(random_range(1, 255))};
    arm_zero_tile();
    send_head(empty_header(1'b1), 511);
    aimed_collision(1'b1, addr, value, offset, {random32(), random32()}, 1'b0, 1'b1, what, unused);
    shadow_write(addr, value);
    wait_clk(30);
    read_okay(ADDR_STATUS, status);
    case (status & SETTLE_MASK)
      32'h0000_0068: outcome = 0;
      32'h0000_0040: outcome = 1;
      default: begin
        outcome = -1;
        fail($sformatf("%s: STATUS %h, expected CHANGED with STAGED and one ping held, or CHANGED alone", what,
                       status));
      end
    endcase
    if (outcome == 0)
      write_okay(ADDR_CONTROL, RUN | COMMIT);
    collide_tile_done(what);
    read_okay(ADDR_STATUS, status);
    if ((status & SETTLE_MASK) != (outcome == 0 ? 32'h0 : 32'h0000_0040))
      fail($sformatf("%s: STATUS %h after the tile", what, status));
  endtask

  // COMMIT against the take, with a committed set staged: 0 when the take clears STAGED, 1 when STAGED stays
  task automatic collide_commit(input int offset, output int outcome);
    logic [31:0] status;
    logic [31:0] unused;
    string what;
    what = $sformatf("COMMIT at offset %0d from a tile's first entry", offset);
    stage_new_set();
    arm_zero_tile();
    send_head(empty_header(1'b1), 511);
    aimed_collision(1'b1, ADDR_CONTROL, RUN | COMMIT, offset, {random32(), random32()}, 1'b0, 1'b1, what, unused);
    wait_clk(30);
    read_okay(ADDR_STATUS, status);
    case (status & SETTLE_MASK)
      32'h0000_0000: outcome = 0;
      32'h0000_0020: outcome = 1;
      default: begin
        outcome = -1;
        fail($sformatf("%s: STATUS %h, expected no flag or STAGED alone", what, status));
      end
    endcase
    collide_tile_done(what);
  endtask

  // RESYNC against the take of a tile's only entry: 0 when the entry is discarded untaken, 1 when it takes the
  // set and is discarded, 2 when the tile is walked and the next one discarded
  task automatic collide_resync_take(input int offset, output int outcome);
    logic [31:0] status;
    logic [31:0] unused;
    logic [31:0] pings;
    logic [31:0] tiles;
    logic [31:0] value;
    string what;
    what = $sformatf("RESYNC at offset %0d from a tile's first entry", offset);
    stage_new_set();
    read_okay(counter_address(PING_COUNT), pings);
    read_okay(counter_address(TILE_COUNT), tiles);
    arm_zero_tile();
    send_head(empty_header(1'b1), 511);
    aimed_collision(1'b1, ADDR_CONTROL, RUN | RESYNC, offset, {random32(), random32()}, 1'b0, 1'b1, what, unused);
    wait_clk(30);
    read_okay(ADDR_STATUS, status);
    case (status & SETTLE_MASK)
      32'h0000_0020: outcome = 0;
      32'h0000_0000: outcome = 1;
      32'h0000_0080: outcome = 2;
      default: begin
        outcome = -1;
        fail($sformatf("%s: STATUS %h, expected STAGED alone, no flag, or RESYNC alone", what, status));
      end
    endcase
    send_empty_ping(1'b1, 1);
    collide_tile_done(what);
    read_okay(ADDR_STATUS, status);
    if ((status & SETTLE_MASK) != 32'h0)
      fail($sformatf("%s: STATUS %h after the second tile end", what, status));
    read_okay(counter_address(PING_COUNT), value);
    if (value != pings + 1)
      fail($sformatf("%s: PING_COUNT %0d, expected %0d", what, value, pings + 1));
    read_okay(counter_address(TILE_COUNT), value);
    if (value != tiles + 1)
      fail($sformatf("%s: TILE_COUNT %0d, expected %0d", what, value, tiles + 1));
  endtask

  // RESYNC while discarding, against the tile end that ends the discard: 0 when it has no effect, 1 when a new
  // discard starts
  task automatic collide_resync_end(input int offset, output int outcome);
    logic [31:0] status;
    logic [31:0] unused;
    logic [31:0] tiles;
    logic [31:0] value;
    string what;
    what = $sformatf("RESYNC at offset %0d from the entry that ends a discard", offset);
    read_okay(counter_address(TILE_COUNT), tiles);
    write_okay(ADDR_CONTROL, RUN | RESYNC);
    send_head(empty_header(1'b1), 511);
    aimed_collision(1'b1, ADDR_CONTROL, RUN | RESYNC, offset, {random32(), random32()}, 1'b0, 1'b1, what, unused);
    wait_clk(30);
    read_okay(ADDR_STATUS, status);
    case (status & 32'h0000_0098)
      32'h0000_0000: outcome = 0;
      32'h0000_0080: outcome = 1;
      default: begin
        outcome = -1;
        fail($sformatf("%s: STATUS %h, expected RESYNC clear or set with no ping held", what, status));
      end
    endcase
    if (outcome == 1) begin
      send_empty_ping(1'b1, 1);
      wait_clk(30);
      read_okay(ADDR_STATUS, status);
      if (status[RESYNC_BIT])
        fail($sformatf("%s: STATUS %h after the next tile end", what, status));
    end
    read_okay(counter_address(TILE_COUNT), value);
    if (value != tiles)
      fail($sformatf("%s: TILE_COUNT %0d, expected %0d, since a discard makes no readout", what, value, tiles));
  endtask

  // RESYNC while a tile's ping is walked and the next ping is still arriving; the tile that follows the discard
  // starts from zero, so an empty ping reads out as a zero tile. The set keeps READ_SHIFT at 4, because a
  // large shift rounds any tile to zero
  task automatic test_resync_walk();
    logic [63:0] header;
    logic [31:0] seed;
    logic [31:0] status;
    logic [31:0] pings;
    int nonzero;
    string what;
    what = "RESYNC during a walk";
    power_up(1'b0);
    wait_init_done();
    write_okay(ADDR_PITCH, 32'd8);
    write_okay(ADDR_FOOTPRINT, 32'h0000_28FC);
    write_okay(ADDR_PHASE_RATE, 32'd300);
    write_okay(ADDR_READ_SHIFT, 32'd4);
    write_okay(ADDR_CONTROL, RUN | COMMIT);
    header = {1'b0, 5'd31, 5'd0, 7'd0, 11'd110, 11'd100, 12'hF00, 12'd40};
    seed = random32() | 32'h1;

    // the ping alone as a tile, whose output is kept
    expect_mode = 3;
    expect_index = 0;
    expect_total = TILE_BEATS;
    send_seeded_ping(header | 64'h8000_0000_0000_0000, seed);
    wait_output_done({what, ", tile of the ping alone"});
    wait_clk(50);
    wait_idle(what);
    expect_mode = 0;
    nonzero = 0;
    for (int i = 0; i < TILE_BEATS; i++)
      if (expect_beats[i][31:16] != 16'h0)
        nonzero++;
    if (nonzero == 0)
      fail($sformatf("%s: the ping alone gives a tile of zero magnitude", what));
    shadow_tile_taken();

    // the same ping opens a tile, the next arrives, and RESYNC is written in mid-walk with it half received
    read_okay(counter_address(PING_COUNT), pings);
    send_seeded_ping(header, seed);
    send_head(empty_header(1'b0), 200);
    read_okay(ADDR_STATUS, status);
    if (!status[1])
      fail($sformatf("%s: STATUS %h, no walk in progress when RESYNC is written", what, status));
    write_okay(ADDR_CONTROL, RUN | RESYNC);
    send_rest(200, random32());
    send_empty_ping(1'b1, 1);
    wait_clk(100);
    read_okay(ADDR_STATUS, status);
    if ((status & SETTLE_MASK) != 32'h0)
      fail($sformatf("%s: STATUS %h after the tile end that ends the discard", what, status));
    read_okay(counter_address(PING_COUNT), status);
    if (status != pings + 1)
      fail($sformatf("%s: PING_COUNT %0d, expected %0d", what, status, pings + 1));
    shadow[ADDR_STATUS[11:2]] = '0;

    // an empty ping under the same set, whose READ_SHIFT of 4 keeps the walked ping's sums visible
    read_counters();
    for (int i = 0; i < counter_count; i++)
      counter_base[i] = counter_values[i];
    arm_zero_tile();
    send_empty_ping(1'b1, 1);
    finish_zero_tile({what, ", tile after the discard"});
  endtask

  // test: bridged accesses in the cycles around the core events they meet
  task automatic test_collide();
    int outcome;
    int clear_step;
    int take_step;
    power_up(1'b0);
    wait_init_done();
    write_okay(ADDR_CONTROL, RUN);

    // counters
    for (int d = SWEEP_LOW; d <= SWEEP_HIGH; d++) begin
      collide_clear(d, outcome);
      sweep_outcome[d - SWEEP_LOW] = outcome;
    end
    sweep_check(SWEEP_LOW, SWEEP_HIGH, 2, "CLEAR against an increment");
    clear_step = sweep_first[1];
    for (int d = SWEEP_LOW; d <= SWEEP_HIGH; d++) begin
      collide_read(d, outcome);
      sweep_outcome[d - SWEEP_LOW] = outcome;
    end
    sweep_check(SWEEP_LOW, SWEEP_HIGH, 2, "read against an increment");
    if (sweep_first[1] != clear_step + 1)
      fail($sformatf("a read at the offset of the increment, %0d, returned the new value, or one at %0d the old",
                     clear_step, clear_step + 1));

    // the take of a tile's first entry
    for (int d = TILE_SWEEP_LOW; d <= TILE_SWEEP_HIGH; d++) begin
      collide_set_write(d, outcome);
      sweep_outcome[d - TILE_SWEEP_LOW] = outcome;
    end
    sweep_check(TILE_SWEEP_LOW, TILE_SWEEP_HIGH, 2, "COEF write against the take");
    take_step = sweep_first[1];
    for (int d = TILE_SWEEP_LOW; d <= TILE_SWEEP_HIGH; d++) begin
      collide_commit(d, outcome);
      sweep_outcome[d - TILE_SWEEP_LOW] = outcome;
    end
    sweep_check(TILE_SWEEP_LOW, TILE_SWEEP_HIGH, 2, "COMMIT against the take");
    if (sweep_first[1] != take_step)
      fail($sformatf("COMMIT keeps STAGED from offset %0d, the take is at offset %0d", sweep_first[1], take_step));
    for (int d = TILE_SWEEP_LOW; d <= TILE_SWEEP_HIGH; d++) begin
      collide_resync_take(d, outcome);
      sweep_outcome[d - TILE_SWEEP_LOW] = outcome;
    end
    sweep_check(TILE_SWEEP_LOW, TILE_SWEEP_HIGH, 3, "RESYNC against the take");
    if (sweep_first[1] != take_step || sweep_first[2] != take_step + 1)
      fail($sformatf("RESYNC takes the set from offset %0d and lets the tile through from %0d, the take is at %0d",
                     sweep_first[1], sweep_first[2], take_step));

    // the end of a discard
    for (int d = SWEEP_LOW; d <= SWEEP_HIGH; d++) begin
      collide_resync_end(d, outcome);
      sweep_outcome[d - SWEEP_LOW] = outcome;
    end
    sweep_check(SWEEP_LOW, SWEEP_HIGH, 2, "RESYNC against the end of a discard");
    if (sweep_first[1] != take_step + 1)
      fail($sformatf("RESYNC starts a new discard from offset %0d, the discard ends at offset %0d", sweep_first[1],
                     take_step));
  endtask
