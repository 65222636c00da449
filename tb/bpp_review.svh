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
