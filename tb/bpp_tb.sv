`timescale 1ns/1ps

module bpp_tb;

  localparam int SCRIPT_DEPTH = 1 << 20;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int TRANSFER_DEPTH = 4096;
  localparam int TILE_BEATS = 1024;
  localparam int BEAT_TIMEOUT = 50000;
  localparam int POLL_TIMEOUT = 100000;
  localparam int OUTPUT_TIMEOUT = 100000;
  localparam int WAIT_LIMIT = 64;
  localparam int SHIFT_LIMIT = 8192;
  localparam int SHIFT_HOLD = 64;
  localparam int FABRIC_RELEASE_EDGES = 3;
  localparam int TILE_RUN = 128;
  localparam int BRIDGE_WAITS = 7;
  localparam int IDLE_READ_WAITS = 4;
  localparam int IDLE_WRITE_WAITS = 5;
  localparam int IDLE_CYCLES = 2;
  localparam int WAIT_QUIET = 24;
  localparam real HCLK_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam real RELEASE_DELAY = 0.5;

  localparam logic [95:0] SCRIPT_FILL = {8'hEE, 88'h0};
  localparam logic [39:0] EXPECT_FILL = 40'hEE_EEEE_EEEE;
  localparam logic [39:0] EXPECT_END = 40'hFF_FFFF_FFFF;
  localparam logic [31:0] COUNTS_END = 32'hFFFF_FFFF;
  localparam logic [31:0] NOT_CHECKED = 32'hFFFF_FFFE;
  localparam logic [31:0] ID_VALUE = 32'h4B42_5050;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_PITCH = 12'h010;
  localparam logic [11:0] ADDR_FOOTPRINT = 12'h014;
  localparam logic [11:0] ADDR_PHASE_RATE = 12'h018;
  localparam logic [11:0] ADDR_READ_SHIFT = 12'h01C;
  localparam logic [11:0] ADDR_COUNTERS = 12'h040;
  localparam logic [11:0] ADDR_COEF = 12'h080;
  localparam int COUNTER_WORD = 16;
  localparam int COEF_WORD = 32;

  localparam logic [31:0] RUN = 32'h0000_0001;
  localparam logic [31:0] COMMIT = 32'h0000_0004;
  localparam logic [31:0] RESYNC = 32'h0000_0008;
  localparam int STAGED_BIT = 5;
  localparam int CHANGED_BIT = 6;
  localparam int RESYNC_BIT = 7;
  localparam logic [31:0] STATUS_FLAGS = 32'h0000_00E0;

  localparam int UPDATE_CYCLES = 0;
  localparam int BUBBLE_CYCLES = 1;
  localparam int READOUT_CYCLES = 2;
  localparam int PING_COUNT = 3;
  localparam int MALFORMED_COUNT = 4;
  localparam int TILE_COUNT = 5;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  bpp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name = "workload";
  string restart_case = "malformed";
  string case_root = "tests/cases";
  int seed = 1;
  real period_ns = 8.4746;
  real half_clk = 4.237;
  real hclk_offset = 0.0;
  logic stress_input = 1'b0;
  logic stress_output = 1'b0;

  // random numbers, independent of the simulator's generator so that every run repeats
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    logic [31:0] value;
    value = random32();
    return low + int'(value % (high - low + 1));
  endfunction

  function automatic real random_offset(real low, real high);
    return low + (high - low) * real'(random32() % 10000) / 10000.0;
  endfunction

  // failures
  int failures = 0;
  int failure_limit = 20;

  function automatic void fail(string message);
    failures++;
    if (failures <= failure_limit)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures == failure_limit) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish(0);
    end
  endfunction

  // clocks and time
  longint cycle = 0;
  longint hcycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  function automatic real edge_distance(real when, real start, real half);
    real phase;
    phase = when - start - half * $floor((when - start) / half);
    return (phase < half - phase) ? phase : half - phase;
  endfunction

  // reset edges never coincide with a clock edge, so no run depends on event order within one time step
  task automatic wait_until(input real when);
    while (edge_distance(when, 0.0, half_clk) < 0.05 || edge_distance(when, hclk_offset, HCLK_PERIOD / 2.0) < 0.05)
      when += 0.1;
    if (when > $realtime)
      #(when - $realtime);
  endtask

  function automatic real core_reset_minimum();
    return 4.0 * HCLK_PERIOD + 2.0 * 2.0 * half_clk;
  endfunction

  function automatic real fabric_reset_minimum();
    return 4.0 * HCLK_PERIOD + 4.0 * 2.0 * half_clk;
  endfunction

  // inputs change a little after the clock edge, since Verilator may evaluate the design's flip-flops after
  // the bench's nonblocking assignments of the same edge; outputs are sampled at the falling edge
  task automatic clk_step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic hclk_step();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) clk_step();
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) hclk_step();
  endtask

  // register map
  logic [31:0] shadow [0:1023];

  logic map_table [0:1023];
  logic [31:0] mask_table [0:1023];

  initial begin
    for (int i = 0; i < 1024; i++) begin
      map_table[i] = (i >= 32 && i < 64) || (i >= 16 && i < 22) || i <= 2 || (i >= 4 && i <= 7);
      mask_table[i] = (i >= 32 && i < 64) ? 32'h0000_FFFF : 32'h0;
    end
    mask_table[ADDR_CONTROL[11:2]] = 32'h0000_0001;
    mask_table[ADDR_PITCH[11:2]] = 32'h0000_00FF;
    mask_table[ADDR_FOOTPRINT[11:2]] = 32'hFFFF_FFFF;
    mask_table[ADDR_PHASE_RATE[11:2]] = 32'h0000_FFFF;
    mask_table[ADDR_READ_SHIFT[11:2]] = 32'h0000_001F;
  end

  function automatic logic mapped(input logic [11:0] addr);
    return addr[1:0] == 2'b00 && map_table[addr[11:2]];
  endfunction

  function automatic logic [31:0] write_mask(input logic [11:0] addr);
    return addr[1:0] == 2'b00 ? mask_table[addr[11:2]] : 32'h0;
  endfunction

  function automatic logic [11:0] rw_register(input int index);
    case (index)
      0: return ADDR_CONTROL;
      1: return ADDR_PITCH;
      2: return ADDR_FOOTPRINT;
      3: return ADDR_PHASE_RATE;
      4: return ADDR_READ_SHIFT;
      default: return ADDR_COEF + 12'(4 * (index - 5));
    endcase
  endfunction

  localparam int RW_REGISTERS = 37;

  // loop bounds set at run time keep Verilator from unrolling loops around large tasks
  int register_count = 0;
  int counter_count = 0;
  int row_count = 0;
  int size_count = 0;
  int scenario_count = 0;
  int pattern_count = 0;
  int burst_length = 0;
  int access_tries = 0;
  int tile_count = 0;

  function automatic logic [11:0] counter_address(input int index);
    return ADDR_COUNTERS + 12'(4 * index);
  endfunction

  function automatic logic [31:0] shadow_value(input logic [11:0] addr);
    return shadow[addr[11:2]];
  endfunction

  // coefficients of the committed set, which the next tile takes
  logic [15:0] force_coef [0:31];

  function automatic void shadow_reset();
    for (int i = 0; i < 1024; i++)
      shadow[i] = '0;
    shadow[0] = ID_VALUE;
    for (int i = 0; i < 32; i++)
      force_coef[i] = '0;
  endfunction

  function automatic logic set_register(input logic [11:0] addr);
    return addr == ADDR_PITCH || addr == ADDR_FOOTPRINT || addr == ADDR_PHASE_RATE || addr == ADDR_READ_SHIFT
           || (addr >= ADDR_COEF && addr < ADDR_COEF + 12'h080 && addr[1:0] == 2'b00);
  endfunction

  function automatic void shadow_write(input logic [11:0] addr, input logic [31:0] value);
    if (write_mask(addr) != 0)
      shadow[addr[11:2]] = value & write_mask(addr);
    if (set_register(addr))
      shadow[ADDR_STATUS[11:2]][CHANGED_BIT] = 1'b1;
    if (addr == ADDR_CONTROL && value[1])
      for (int i = 0; i < counter_count; i++)
        shadow[COUNTER_WORD + i] = '0;
    if (addr == ADDR_CONTROL && value[2]) begin
      shadow[ADDR_STATUS[11:2]][CHANGED_BIT] = 1'b0;
      shadow[ADDR_STATUS[11:2]][STAGED_BIT] = 1'b1;
      for (int i = 0; i < 32; i++)
        force_coef[i] = shadow[COEF_WORD + i][15:0];
    end
    if (addr == ADDR_CONTROL && value[3])
      shadow[ADDR_STATUS[11:2]][RESYNC_BIT] = 1'b1;
  endfunction

  // a tile's first entry was taken with no change pending
  function automatic void shadow_tile_taken();
    if (!shadow[ADDR_STATUS[11:2]][CHANGED_BIT])
      shadow[ADDR_STATUS[11:2]][STAGED_BIT] = 1'b0;
  endfunction

  function automatic logic [31:0] status_flags();
    return shadow[ADDR_STATUS[11:2]] & STATUS_FLAGS;
  endfunction

  // output stream monitor
  logic [39:0] expect_beats [0:EXPECT_DEPTH-1];
  int expect_mode = 0;
  int expect_index = 0;
  int expect_total = 0;
  int case_total = 0;
  logic case_over = 1'b0;
  int release_edges = 10;
  logic monitor_on = 1'b0;
  logic s_ready_q = 1'b0;
  logic ready_low_seen = 1'b0;
  logic out_pending = 1'b0;
  logic [33:0] out_pending_beat = '0;
  longint last_beat_cycle = 0;
  logic [33:0] last_taken_beat = '0;
  logic [39:0] last_expected_beat = '0;
  int gap_min = 0;
  int gap_max = 0;
  int held_gap = 0;
  int held_tiles = 0;
  logic last_tile_held = 1'b0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      release_edges <= 0;
    else if (release_edges < 10)
      release_edges <= release_edges + 1;

  function automatic logic [39:0] zero_tile_beat(input int index);
    int pixel;
    int row;
    logic signed [31:0] product;
    logic signed [31:0] height;
    pixel = index % TILE_BEATS;
    row = pixel / 32;
    product = 32'sd1136 * $signed({{16{force_coef[row][15]}}, force_coef[row]});
    height = product >>> 12;
    if (height > 32767)
      height = 32767;
    if (height < -32768)
      height = -32768;
    return {6'b0, pixel == TILE_BEATS - 1, pixel == 0, 16'h0000, height[15:0]};
  endfunction

  function automatic void take_beat(input logic [33:0] beat);
    logic [39:0] expected;
    int pixel;
    int gap;
    if (expect_mode == 0) begin
      fail($sformatf("output beat %h while no output is due", beat));
      return;
    end
    if (expect_mode == 3) begin
      if (expect_index < expect_total)
        expect_beats[expect_index] = {6'b0, beat};
      else
        fail($sformatf("extra output beat %h after the %0d recorded beats", beat, expect_total));
      expect_index++;
      return;
    end
    if (expect_index >= expect_total) begin
      fail($sformatf("extra output beat %h after the %0d expected beats", beat, expect_total));
      return;
    end
    expected = (expect_mode == 1) ? expect_beats[expect_index] : zero_tile_beat(expect_index);
    pixel = expect_index % TILE_BEATS;
    if (expect_index > 0 && beat == last_taken_beat && {6'b0, last_taken_beat} == last_expected_beat
        && expected != last_expected_beat)
      fail($sformatf("output beat %0d repeats the beat before it, %h", expect_index, beat));
    last_taken_beat = beat;
    last_expected_beat = expected;
    if ({6'b0, beat} != expected)
      fail($sformatf("output beat %0d (tile %0d, row %0d, col %0d): expected %h, seen %h", expect_index,
                     expect_index / TILE_BEATS, pixel / 32, pixel % 32, expected[33:0], beat));
    if (pixel == 0) begin
      gap_min = 1 << 30;
      gap_max = 0;
    end else begin
      gap = int'(cycle - last_beat_cycle);
      if (gap < gap_min)
        gap_min = gap;
      if (gap > gap_max)
        gap_max = gap;
    end
    last_beat_cycle = cycle;
    if (pixel == TILE_BEATS - 1) begin
      last_tile_held = !ready_low_seen;
      if (last_tile_held) begin
        if (gap_min != gap_max || gap_max > 2)
          fail($sformatf("tile %0d with m_axis_tready held high left its beats %0d to %0d cycles apart",
                         expect_index / TILE_BEATS, gap_min, gap_max));
        else if (held_gap != 0 && held_gap != gap_max)
          fail($sformatf("tile %0d left a beat every %0d cycles, an earlier one every %0d",
                         expect_index / TILE_BEATS, gap_max, held_gap));
        held_gap = gap_max;
        held_tiles++;
      end
      ready_low_seen = 1'b0;
    end
    expect_index++;
  endfunction

  always @(negedge clk) begin
    s_ready_q <= s_axis_tready;
    if (monitor_on) begin
      if (!test_mode && scan_out !== 8'h00)
        fail($sformatf("scan_out %h in functional mode", scan_out));
      if (!rst_n || release_edges < (test_mode ? 1 : 2)) begin
        if (s_axis_tready)
          fail("s_axis_tready high while the core is in reset");
        if (m_axis_tvalid)
          fail("m_axis_tvalid high while the core is in reset");
        out_pending = 1'b0;
      end else begin
        if (out_pending && (!m_axis_tvalid || {m_axis_tlast, m_axis_tuser, m_axis_tdata} != out_pending_beat))
          fail($sformatf("output beat %h withdrawn or changed before it was taken", out_pending_beat));
        if (!m_axis_tready)
          ready_low_seen = 1'b1;
        if (m_axis_tvalid && m_axis_tready)
          take_beat({m_axis_tlast, m_axis_tuser, m_axis_tdata});
        out_pending = m_axis_tvalid && !m_axis_tready;
        out_pending_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
      end
    end
  end

  task automatic arm_case_output();
    expect_mode = 1;
    expect_index = 0;
    expect_total = case_total;
    case_over = 1'b0;
    ready_low_seen = !m_axis_tready;
  endtask

  task automatic arm_zero_tile();
    expect_mode = 2;
    expect_index = 0;
    expect_total = TILE_BEATS;
    ready_low_seen = !m_axis_tready;
  endtask

  // output ready under stress: random stalls, with some tiles and always the last one taken with tready held high
  function automatic logic tile_held(input int tile);
    logic [31:0] mix;
    if (tile >= expect_total / TILE_BEATS - 1)
      return 1'b1;
    mix = (32'(tile) + 32'(seed)) * 32'h9E37_79B9;
    return mix[31:30] == 2'b00;
  endfunction

  task automatic drive_output_ready();
    int length;
    logic level;
    forever begin
      if (expect_mode == 1 && tile_held(expect_index / TILE_BEATS)) begin
        m_axis_tready <= 1'b1;
        clk_step();
      end else begin
        case (random_range(0, 19))
          0: length = random_range(50, 300);
          1, 2, 3, 4: length = random_range(4, 30);
          default: length = random_range(1, 3);
        endcase
        level = random_range(0, 99) < 55;
        m_axis_tready <= level;
        for (int i = 0; i < length; i++) begin
          clk_step();
          if (expect_mode == 1 && tile_held(expect_index / TILE_BEATS))
            break;
        end
      end
    end
  endtask

  // AHB-Lite master
  typedef struct {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [31:0] wdata;
    logic        check;
    logic        expect_error;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    logic        done;
    logic        error;
    logic [31:0] rdata;
    int          waits;
    longint      start;
  } transfer_t;

  transfer_t transfers [0:TRANSFER_DEPTH-1];
  int transfer_count = 0;
  logic bus_lock = 1'b0;
  logic engine_busy = 1'b0;
  logic dphase_sel = 1'b0;
  logic dphase_active = 1'b0;
  logic other_hready = 1'b1;
  logic hready_q = 1'b1;
  logic hreadyout_q = 1'b1;
  logic hresp_q = 1'b0;
  logic [31:0] hrdata_q = '0;
  int max_waits = 0;
  int max_read_waits = 0;
  int max_write_waits = 0;
  int max_idle_read_waits = 0;
  int max_idle_write_waits = 0;
  longint reset_edge_hcycle = -1000;
  longint bridged_end_hcycle = -1000;

  always @(negedge rst_n or posedge rst_n or negedge hresetn or posedge hresetn)
    reset_edge_hcycle = hcycle;

  // wait-state bounds of bridged accesses away from reset edges; an access whose address phase starts two or
  // more cycles after the previous one ended finds the bridge idle, and then a read needs no deferral
  function automatic void note_waits(input logic write, input logic [11:0] addr, input int waits, input longint start);
    logic idle;
    int limit;
    idle = start - bridged_end_hcycle > longint'(IDLE_CYCLES);
    bridged_end_hcycle = hcycle;
    if (hcycle - reset_edge_hcycle <= longint'(waits + WAIT_QUIET))
      return;
    if (write && waits > max_write_waits)
      max_write_waits = waits;
    if (!write && waits > max_read_waits)
      max_read_waits = waits;
    if (idle && write && waits > max_idle_write_waits)
      max_idle_write_waits = waits;
    if (idle && !write && waits > max_idle_read_waits)
      max_idle_read_waits = waits;
    limit = !idle ? BRIDGE_WAITS : write ? IDLE_WRITE_WAITS : IDLE_READ_WAITS;
    if (waits > limit)
      fail($sformatf("%s of %h answered OKAY after %0d wait states, more than %0d%s", direction_name(write), addr, waits,
                     limit, idle ? " for an access to the idle bridge" : ""));
  endfunction

  logic core_error_expected = 1'b0;

  assign ahb_hready = dphase_sel ? ahb_hreadyout : other_hready;

  always @(negedge hclk) begin
    hready_q <= ahb_hready;
    hreadyout_q <= ahb_hreadyout;
    hresp_q <= ahb_hresp;
    hrdata_q <= ahb_hrdata;
    if (monitor_on) begin
      if (!hresetn) begin
        if (!ahb_hreadyout)
          fail("ahb_hreadyout low during the fabric reset");
        if (ahb_hresp)
          fail("ahb_hresp high during the fabric reset");
      end else if (!dphase_active) begin
        if (!ahb_hreadyout)
          fail("ahb_hreadyout low with no transfer pending");
        if (ahb_hresp)
          fail("ahb_hresp high with no transfer pending");
      end
    end
  end

  task automatic drive_bus_idle();
    logic [31:0] noise;
    noise = random32();
    ahb_hsel <= 1'b0;
    ahb_htrans <= noise[1:0];
    ahb_hwrite <= noise[2];
    ahb_hsize <= noise[5:3];
    ahb_hburst <= noise[8:6];
    ahb_hprot <= noise[12:9];
    ahb_haddr <= noise[31:20];
  endtask

  task automatic drive_address(input int index);
    logic [31:0] noise;
    noise = random32();
    if (index < transfer_count) begin
      ahb_hsel <= transfers[index].sel;
      ahb_htrans <= transfers[index].trans;
      ahb_hwrite <= transfers[index].write;
      ahb_haddr <= transfers[index].addr;
      ahb_hsize <= transfers[index].size;
      ahb_hburst <= transfers[index].burst;
      ahb_hprot <= noise[3:0];
    end else begin
      drive_bus_idle();
    end
  endtask

  // transfers[0 .. transfer_count-1] run back to back, each address phase in the data phase of the one before
  logic engine_request = 1'b0;
  logic engine_drive_now = 1'b0;
  logic engine_check = 1'b0;
  string engine_what = "";

  initial begin : ahb_engine
    logic in_reset;
    int next;
    int data;
    int other_waits;
    logic error_first;
    logic [31:0] noise;
    forever begin
      wait (engine_request);
      next = 0;
      data = -1;
      other_waits = 0;
      error_first = 1'b0;
      engine_busy = 1'b1;
      if (!engine_drive_now)
        hclk_step();
      drive_address(0);
      forever begin
        @(posedge hclk);
        in_reset = !hresetn;
        #(DRIVE_DELAY);
        if (in_reset) begin
          dphase_sel <= 1'b0;
          dphase_active <= 1'b0;
          other_hready <= 1'b1;
          drive_bus_idle();
          break;
        end
        if (data >= 0 && transfers[data].sel && transfers[data].trans[1]) begin
          if (hresp_q && !hreadyout_q) begin
            if (error_first)
              fail($sformatf("ERROR response to %h held low for more than one cycle", transfers[data].addr));
            error_first = 1'b1;
          end else if (hresp_q) begin
            if (!error_first)
              fail($sformatf("one-cycle ERROR response to %h", transfers[data].addr));
          end else if (error_first) begin
            fail($sformatf("ERROR response to %h not completed in its second cycle", transfers[data].addr));
            error_first = 1'b0;
          end
        end
        if (hready_q) begin
          if (data >= 0) begin
            transfers[data].done = 1'b1;
            transfers[data].error = hresp_q;
            transfers[data].rdata = hrdata_q;
            if (transfers[data].sel && transfers[data].trans[1] && !hresp_q)
              note_waits(transfers[data].write, transfers[data].addr, transfers[data].waits, transfers[data].start);
          end
          error_first = 1'b0;
          noise = random32();
          if (next < transfer_count) begin
            data = next;
            next++;
            transfers[data].start = hcycle;
            dphase_sel <= transfers[data].sel;
            dphase_active <= transfers[data].sel && transfers[data].trans[1];
            ahb_hwdata <= transfers[data].write ? transfers[data].wdata : noise;
            other_waits = (!transfers[data].sel && transfers[data].trans[1]) ? random_range(0, 2) : 0;
            other_hready <= other_waits == 0;
            drive_address(next);
          end else begin
            dphase_sel <= 1'b0;
            dphase_active <= 1'b0;
            other_hready <= 1'b1;
            ahb_hwdata <= noise;
            drive_bus_idle();
            break;
          end
        end else if (data >= 0) begin
          transfers[data].waits++;
          if (transfers[data].sel && transfers[data].waits > max_waits)
            max_waits = transfers[data].waits;
          if (transfers[data].waits > WAIT_LIMIT) begin
            fail($sformatf("transfer to %h not answered within %0d wait states", transfers[data].addr, WAIT_LIMIT));
            dphase_sel <= 1'b0;
            dphase_active <= 1'b0;
            other_hready <= 1'b1;
            drive_bus_idle();
            break;
          end
          if (!transfers[data].sel) begin
            other_waits--;
            other_hready <= other_waits == 0;
          end
        end
      end
      engine_busy = 1'b0;
      if (engine_check)
        check_plan(engine_what);
      engine_request = 1'b0;
    end
  end

  task automatic ahb_execute(input logic drive_now);
    engine_drive_now = drive_now;
    engine_check = 1'b0;
    engine_busy = 1'b1;
    engine_request = 1'b1;
    wait (!engine_request);
  endtask

  task automatic plan_run(input string what);
    engine_drive_now = 1'b0;
    engine_check = 1'b1;
    engine_what = what;
    engine_busy = 1'b1;
    engine_request = 1'b1;
    wait (!engine_request);
    bus_release();
  endtask

  task automatic bus_acquire();
    while (bus_lock)
      @(bus_lock);
    bus_lock = 1'b1;
    transfer_count = 0;
  endtask

  task automatic bus_release();
    bus_lock = 1'b0;
  endtask

  function automatic void plan_add(input logic sel, input logic [1:0] trans, input logic write, input logic [11:0] addr,
                                   input logic [2:0] size, input logic [31:0] wdata, input logic check,
                                   input logic expect_error, input logic [31:0] expect_data,
                                   input logic [31:0] expect_mask);
    if (transfer_count >= TRANSFER_DEPTH) begin
      fail("transfer list full");
      return;
    end
    transfers[transfer_count].sel = sel;
    transfers[transfer_count].trans = trans;
    transfers[transfer_count].write = write;
    transfers[transfer_count].addr = addr;
    transfers[transfer_count].size = size;
    transfers[transfer_count].burst = 3'b000;
    transfers[transfer_count].wdata = wdata;
    transfers[transfer_count].check = check;
    transfers[transfer_count].expect_error = expect_error;
    transfers[transfer_count].expect_data = expect_data;
    transfers[transfer_count].expect_mask = expect_mask;
    transfers[transfer_count].done = 1'b0;
    transfers[transfer_count].error = 1'b0;
    transfers[transfer_count].rdata = '0;
    transfers[transfer_count].waits = 0;
    transfer_count++;
  endfunction

  function automatic void plan_write(input logic [11:0] addr, input logic [31:0] value, input logic [2:0] size = 3'd2);
    logic legal;
    legal = size == 3'd2 && mapped(addr) && !core_error_expected;
    plan_add(1'b1, NONSEQ, 1'b1, addr, size, value, 1'b1, !legal, '0, '0);
    if (legal)
      shadow_write(addr, value);
  endfunction

  function automatic void plan_read(input logic [11:0] addr, input logic [2:0] size = 3'd2);
    logic legal;
    legal = size == 3'd2 && mapped(addr) && !core_error_expected;
    plan_add(1'b1, NONSEQ, 1'b0, addr, size, random32(), 1'b1, !legal, legal ? shadow[addr[11:2]] : '0,
             legal ? 32'hFFFF_FFFF : '0);
  endfunction

  function automatic void plan_idle(input logic sel, input logic [1:0] trans);
    logic [31:0] noise;
    noise = random32();
    plan_add(sel, trans, noise[0], noise[31:20], noise[3:1], random32(), 1'b0, 1'b0, '0, '0);
  endfunction

  function automatic void plan_other(input logic write, input logic [11:0] addr);
    plan_add(1'b0, NONSEQ, write, addr, 3'd2, random32(), 1'b0, 1'b0, '0, '0);
  endfunction

  function automatic string response_name(input logic error);
    return error ? "ERROR" : "OKAY";
  endfunction

  function automatic string outcome_name(input logic done);
    return done ? "ERROR" : "nothing";
  endfunction

  function automatic string direction_name(input logic write);
    return write ? "write" : "read";
  endfunction

  function automatic void check_plan(input string what);
    for (int i = 0; i < transfer_count; i++) begin
      if (!transfers[i].check)
        continue;
      if (!transfers[i].done)
        fail($sformatf("%s: transfer %0d to %h not completed", what, i, transfers[i].addr));
      else if (transfers[i].error != transfers[i].expect_error)
        fail($sformatf("%s: %s of %h size %0d answered %s, expected %s", what, direction_name(transfers[i].write),
                       transfers[i].addr, transfers[i].size, response_name(transfers[i].error),
                       response_name(transfers[i].expect_error)));
      else if (!transfers[i].error && !transfers[i].write
               && ((transfers[i].rdata ^ transfers[i].expect_data) & transfers[i].expect_mask) != 0)
        fail($sformatf("%s: read of %h returned %h, expected %h", what, transfers[i].addr, transfers[i].rdata,
                       transfers[i].expect_data));
    end
  endfunction

  task automatic ahb_single(input logic write, input logic [11:0] addr, input logic [31:0] value, output logic done,
                            output logic error, output logic [31:0] rdata);
    bus_acquire();
    plan_add(1'b1, NONSEQ, write, addr, 3'd2, value, 1'b0, 1'b0, '0, '0);
    ahb_execute(1'b0);
    done = transfers[0].done;
    error = transfers[0].error;
    rdata = transfers[0].rdata;
    if (write && done && !error)
      shadow_write(addr, value);
    bus_release();
  endtask

  task automatic write_okay(input logic [11:0] addr, input logic [31:0] value);
    logic done;
    logic error;
    logic [31:0] rdata;
    ahb_single(1'b1, addr, value, done, error, rdata);
    if (!done || error)
      fail($sformatf("write of %h to %h answered %s", value, addr, outcome_name(done)));
  endtask

  task automatic read_okay(input logic [11:0] addr, output logic [31:0] value);
    logic done;
    logic error;
    ahb_single(1'b0, addr, '0, done, error, value);
    if (!done || error)
      fail($sformatf("read of %h answered %s", addr, outcome_name(done)));
  endtask

  // every RW register and ID against the shadow, as one back-to-back sequence
  task automatic check_registers(input string what);
    bus_acquire();
    plan_read(ADDR_ID);
    for (int i = 0; i < register_count; i++)
      plan_read(rw_register(i));
    plan_run(what);
  endtask

  // a core reset is seen by the fabric side a few cycles late, so early accesses may still be answered with ERROR
  task automatic wait_core_access();
    logic done;
    logic error;
    logic [31:0] value;
    for (int tries = 0; tries < access_tries; tries++) begin
      ahb_single(1'b0, ADDR_ID, '0, done, error, value);
      if (done && !error) begin
        if (value != ID_VALUE)
          fail($sformatf("ID read %h", value));
        return;
      end
    end
    fail($sformatf("register accesses still answered with ERROR %0d reads after the core reset", access_tries));
  endtask

  logic [31:0] counter_values [0:5];
  logic [31:0] counter_base [0:5];

  task automatic read_counters();
    for (int i = 0; i < counter_count; i++)
      read_okay(counter_address(i), counter_values[i]);
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_okay(ADDR_STATUS, status);
      if (status[2:0] == 3'b000 && (status[4:3] == 2'b00 || !shadow[ADDR_CONTROL[11:2]][0]))
        return;
      if (cycle - start > POLL_TIMEOUT) begin
        fail($sformatf("%s: STATUS still %h after %0d cycles", what, status, POLL_TIMEOUT));
        return;
      end
    end
  endtask

  task automatic wait_output_done(input string what);
    longint start;
    start = cycle;
    while (expect_index < expect_total) begin
      @(posedge clk);
      if (cycle - start > OUTPUT_TIMEOUT) begin
        fail($sformatf("%s: %0d of %0d output beats after %0d cycles", what, expect_index, expect_total,
                       OUTPUT_TIMEOUT));
        return;
      end
    end
  endtask

  // input stream
  logic script_abort = 1'b0;
  int beats_sent = 0;

  // while a half is free or the ping being received has one, s_axis_tready stays high
  logic ready_watch = 1'b0;
  int ready_watch_beats = 0;

  always @(negedge clk)
    if (ready_watch && beats_sent < ready_watch_beats && !s_axis_tready)
      fail("s_axis_tready low while a ping-pong half is free or the ping being received has one");

  task automatic drive_stream_idle();
    logic [31:0] noise;
    noise = random32();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= {random32(), noise};
    s_axis_tuser <= noise[0];
    s_axis_tlast <= noise[1];
  endtask

  // mode 0: requested at a drive point after a rising clk edge, 1: aligns first, 2: offers the beat at once
  logic beat_request = 1'b0;
  logic [63:0] beat_data = '0;
  logic beat_user = 1'b0;
  logic beat_last = 1'b0;
  int beat_mode = 0;
  logic beat_from_script = 1'b0;
  logic beat_accepted = 1'b0;

  initial begin : stream_driver
    logic taken;
    int waited;
    int gap;
    forever begin
      wait (beat_request);
      beat_accepted = 1'b0;
      waited = 0;
      if (beat_mode == 1)
        clk_step();
      if (stress_input && beat_from_script && random_range(0, 15) == 0) begin
        case (random_range(0, 19))
          0: gap = random_range(100, 600);
          1, 2, 3, 4, 5: gap = random_range(5, 40);
          default: gap = random_range(1, 4);
        endcase
        drive_stream_idle();
        repeat (gap) clk_step();
      end
      s_axis_tdata <= beat_data;
      s_axis_tuser <= beat_user;
      s_axis_tlast <= beat_last;
      s_axis_tvalid <= 1'b1;
      forever begin
        @(posedge clk);
        taken = s_ready_q && rst_n;
        #(DRIVE_DELAY);
        if (beat_from_script && script_abort)
          break;
        if (taken) begin
          beat_accepted = 1'b1;
          beats_sent++;
          break;
        end
        waited++;
        if (waited > BEAT_TIMEOUT) begin
          fail($sformatf("input beat %h not taken within %0d cycles", beat_data, BEAT_TIMEOUT));
          break;
        end
      end
      beat_request = 1'b0;
    end
  end

  task automatic send_beat(input logic [63:0] data, input logic user, input logic last, input int mode,
                           input logic from_script, output logic accepted);
    beat_data = data;
    beat_user = user;
    beat_last = last;
    beat_mode = mode;
    beat_from_script = from_script;
    beat_request = 1'b1;
    wait (!beat_request);
    accepted = beat_accepted;
  endtask

  // a ping whose footprint holds no row, so the tile it ends stays zero
  task automatic send_empty_ping(input logic last, input int mode);
    logic [63:0] header;
    logic [4:0] row_first;
    logic [4:0] row_last;
    logic [31:0] noise;
    logic [31:0] position;
    logic accepted;
    row_first = 5'(random_range(1, 31));
    row_last = 5'(random_range(0, int'(row_first) - 1));
    noise = random32();
    position = random32();
    header = {last, row_last, row_first, noise[6:0], noise[28:18], noise[17:7], position[23:0]};
    send_beat(header, 1'b1, noise[31], mode, 1'b0, accepted);
    for (int k = 0; k < 512; k++)
      send_beat({random32(), random32()}, 1'b0, k == 511, 0, 1'b0, accepted);
    drive_stream_idle();
  endtask

  // a header and the first samples of a ping that ends no tile, with no tlast
  task automatic send_partial_ping(input int samples);
    logic [63:0] header;
    logic [31:0] noise;
    logic [31:0] position;
    logic accepted;
    noise = random32();
    position = random32();
    header = {1'b0, noise[31:27], noise[26:22], noise[6:0], noise[28:18], noise[17:7], position[23:0]};
    send_beat(header, 1'b1, noise[0], 0, 1'b0, accepted);
    for (int k = 0; k < samples; k++)
      send_beat({random32(), random32()}, 1'b0, 1'b0, 0, 1'b0, accepted);
  endtask

  // test cases
  logic [95:0] script [0:SCRIPT_DEPTH-1];
  logic [31:0] counts [0:7];
  int script_length = 0;
  int script_beats = 0;
  int script_beat_index = 0;
  logic script_done = 1'b0;
  string case_name = "";

  function automatic logic file_present(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int failures_before;
    failures_before = failures;
    folder = {case_root, "/", name, "/"};
    case_name = name;
    for (int i = 0; i < SCRIPT_DEPTH; i++)
      script[i] = SCRIPT_FILL;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_beats[i] = EXPECT_FILL;
    for (int i = 0; i < 8; i++)
      counts[i] = 32'hEEEE_EEEE;
    if (!file_present({folder, "script.hex"}) || !file_present({folder, "expect.hex"})
        || !file_present({folder, "counts.hex"})) begin
      $display("BENCH FAIL case %s is incomplete", name);
      $finish(0);
    end
    $readmemh({folder, "script.hex"}, script);
    $readmemh({folder, "expect.hex"}, expect_beats);
    $readmemh({folder, "counts.hex"}, counts);

    script_length = -1;
    script_beats = 0;
    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      if (script[i][95:88] == 8'hFF) begin
        script_length = i;
        break;
      end
      if (script[i] == SCRIPT_FILL)
        break;
      if (script[i][95:88] == 8'h00)
        script_beats++;
    end
    case_total = -1;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if (expect_beats[i] == EXPECT_END) begin
        case_total = i;
        break;
      end
      if (expect_beats[i] == EXPECT_FILL)
        break;
    end
    if (script_length < 0)
      fail($sformatf("%sscript.hex has no end command within %0d lines", folder, SCRIPT_DEPTH));
    if (case_total < 0 || case_total % TILE_BEATS != 0)
      fail($sformatf("%sexpect.hex does not hold whole tiles followed by its end line", folder));
    if (counts[6] != COUNTS_END)
      fail($sformatf("%scounts.hex does not hold six counts followed by its end line", folder));
    if (failures != failures_before) begin
      $display("BENCH FAIL case %s cannot be run", name);
      $finish(0);
    end
    if (script_beats == 0)
      fail($sformatf("%sscript.hex drives no input beat", folder));
    $display("case %s: %0d script lines, %0d input beats, %0d output beats", name, script_length, script_beats,
             case_total);
  endtask

  task automatic poll_script(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value);
    logic done;
    logic error;
    logic [31:0] rdata;
    longint start;
    start = cycle;
    forever begin
      ahb_single(1'b0, addr, '0, done, error, rdata);
      if (script_abort)
        return;
      if (!done || error)
        fail($sformatf("poll read of %h answered %s", addr, outcome_name(done)));
      else if ((rdata & mask) == value)
        return;
      if (cycle - start > POLL_TIMEOUT) begin
        fail($sformatf("register %h still %h after %0d cycles, waiting for %h", addr, rdata, POLL_TIMEOUT, value));
        return;
      end
    end
  endtask

  logic script_request = 1'b0;

  initial begin : script_runner
    logic aligned;
    logic accepted;
    logic done;
    logic error;
    logic [31:0] rdata;
    logic [7:0] command;
    logic [7:0] flags;
    logic [63:0] data;
    forever begin
      wait (script_request);
      aligned = 1'b0;
      script_done = 1'b0;
      script_beat_index = 0;
      for (int pc = 0; pc < script_length; pc++) begin
        if (script_abort)
          break;
        command = script[pc][95:88];
        flags = script[pc][87:80];
        data = script[pc][63:0];
        if (command != 8'h00 && command != 8'h04) begin
          drive_stream_idle();
          aligned = 1'b0;
        end
        case (command)
          8'h00: begin
            send_beat(data, flags[0], flags[1], aligned ? 0 : 1, 1'b1, accepted);
            aligned = accepted;
            if (accepted)
              script_beat_index++;
          end
          8'h01: begin
            ahb_single(1'b1, data[43:32], data[31:0], done, error, rdata);
            if (!script_abort && (!done || error))
              fail($sformatf("script line %0d: write of %h to %h answered %s", pc, data[31:0], data[43:32],
                             outcome_name(done)));
          end
          8'h02: poll_script(ADDR_STATUS, 32'h0000_0018, {27'b0, data[1:0], 3'b000});
          8'h03: poll_script(ADDR_COUNTERS + 12'(4 * TILE_COUNT), 32'hFFFF_FFFF, data[31:0]);
          8'h04: begin
            drive_stream_idle();
            if (!aligned)
              clk_step();
            for (int i = 0; i < int'(data[31:0]) && !script_abort; i++)
              clk_step();
            aligned = 1'b1;
          end
          8'h06: poll_script(data[43:32], {16'b0, script[pc][79:64]}, data[31:0]);
          8'h05: begin
            ahb_single(1'b0, data[43:32], '0, done, error, rdata);
            if (!script_abort && (!done || error))
              fail($sformatf("script line %0d: read of %h answered %s", pc, data[43:32], outcome_name(done)));
            else if (!script_abort && rdata != data[31:0])
              fail($sformatf("script line %0d: %h read %h, expected %h", pc, data[43:32], rdata, data[31:0]));
          end
          default: fail($sformatf("script line %0d: unknown command %h", pc, command));
        endcase
      end
      if (!script_abort)
        drive_stream_idle();
      script_done = 1'b1;
      script_request = 1'b0;
    end
  end

  // the beat index restarts here, so that a trigger forked beside the script never sees the last script's count
  task automatic run_script();
    script_done = 1'b0;
    script_beat_index = 0;
    script_request = 1'b1;
    wait (!script_request);
  endtask

  task automatic compare_counts(input string what);
    string names [0:5];
    names = '{"UPDATE_CYCLES", "BUBBLE_CYCLES", "READOUT_CYCLES", "PING_COUNT", "MALFORMED_COUNT", "TILE_COUNT"};
    for (int i = 0; i < counter_count; i++) begin
      if (counts[i] == NOT_CHECKED)
        continue;
      if ((stress_input || stress_output) && (i == BUBBLE_CYCLES || i == READOUT_CYCLES))
        continue;
      if (counter_values[i] != counts[i])
        fail($sformatf("%s: %s is %0d, expected %0d", what, names[i], counter_values[i], counts[i]));
    end
  endtask

  task automatic check_readout_length(input string what, input logic [31:0] readout);
    if (!last_tile_held)
      return;
    if (readout != 32'd2048 && readout != 32'd4096)
      fail($sformatf("%s: READOUT_CYCLES %0d with m_axis_tready held high, expected 2048 or 4096", what, readout));
    else if (held_gap != 0 && readout != 32'(2048 * held_gap))
      fail($sformatf("%s: READOUT_CYCLES %0d, but the tile left a beat every %0d cycles", what, readout, held_gap));
  endtask

  task automatic finish_case();
    wait_output_done(case_name);
    wait_clk(200);
    wait_idle(case_name);
    shadow_tile_taken();
    read_counters();
    compare_counts(case_name);
    check_readout_length(case_name, counter_values[READOUT_CYCLES]);
    case_over = 1'b1;
  endtask

  // zero tile: an empty ping ends the tile, whose readout gives sat16((1136 * COEF[row]) >> 12) in every pixel
  task automatic program_zero_tile();
    for (int i = 0; i < 3; i++)
      write_okay(ADDR_COEF + 12'(4 * random_range(0, 31)), random32());
    write_okay(ADDR_READ_SHIFT, random32());
    write_okay(ADDR_CONTROL, RUN | COMMIT);
  endtask

  task automatic finish_zero_tile(input string what);
    logic [31:0] status;
    wait_output_done(what);
    wait_clk(50);
    wait_idle(what);
    shadow_tile_taken();
    read_okay(ADDR_STATUS, status);
    if ((status & STATUS_FLAGS) != status_flags())
      fail($sformatf("%s: STATUS %h after the tile, expected flags %h", what, status, status_flags()));
    read_counters();
    if (counter_values[UPDATE_CYCLES] != counter_base[UPDATE_CYCLES]
        || counter_values[BUBBLE_CYCLES] != counter_base[BUBBLE_CYCLES]
        || counter_values[MALFORMED_COUNT] != counter_base[MALFORMED_COUNT])
      fail($sformatf("%s: an empty ping moved UPDATE_CYCLES, BUBBLE_CYCLES or MALFORMED_COUNT (%0d %0d %0d)", what,
                     counter_values[UPDATE_CYCLES], counter_values[BUBBLE_CYCLES], counter_values[MALFORMED_COUNT]));
    if (counter_values[PING_COUNT] != counter_base[PING_COUNT] + 1)
      fail($sformatf("%s: PING_COUNT %0d, expected %0d", what, counter_values[PING_COUNT], counter_base[PING_COUNT] + 1));
    if (counter_values[TILE_COUNT] != counter_base[TILE_COUNT] + 1)
      fail($sformatf("%s: TILE_COUNT %0d, expected %0d", what, counter_values[TILE_COUNT], counter_base[TILE_COUNT] + 1));
    check_readout_length(what, counter_values[READOUT_CYCLES]);
    expect_mode = 0;
  endtask

  task automatic zero_tile(input string what);
    read_counters();
    for (int i = 0; i < counter_count; i++)
      counter_base[i] = counter_values[i];
    arm_zero_tile();
    fork
      send_empty_ping(1'b1, 1);
      program_zero_tile();
    join
    finish_zero_tile(what);
  endtask

  // resets
  task automatic core_reset_assert();
    rst_n = 1'b0;
    script_abort = 1'b1;
    expect_mode = 0;
    shadow_reset();
  endtask

  // called at the release of the core reset: a beat and a transfer are offered in the first cycle after it
  task automatic core_restart_offer(input logic try_access);
    logic [31:0] value;
    logic done;
    logic error;
    for (int i = 0; i < counter_count; i++)
      counter_base[i] = '0;
    arm_zero_tile();
    fork
      send_empty_ping(1'b1, 2);
      if (try_access && !bus_lock) begin
        bus_acquire();
        value = random32();
        plan_add(1'b1, NONSEQ, 1'b1, ADDR_PITCH, 3'd2, value, 1'b0, 1'b0, '0, '0);
        ahb_execute(1'b1);
        done = transfers[0].done;
        error = transfers[0].error;
        if (!done)
          fail("write in the first cycle after the core reset not completed");
        else if (!error)
          shadow_write(ADDR_PITCH, value);
        bus_release();
      end
    join
  endtask

  task automatic core_restart_finish(input string what);
    wait_core_access();
    check_registers({what, ", registers after the core reset"});
    program_zero_tile();
    finish_zero_tile({what, ", first tile after the core reset"});
  endtask

  // fabric reset alone, holding the bus; a read of ID is offered in the first cycle after it
  task automatic fabric_reset_pulse(input real length, input string what);
    real start;
    bus_acquire();
    wait_until($realtime + random_offset(0.5, 19.5));
    start = $realtime;
    hresetn = 1'b0;
    wait_until(start + length);
    fabric_release();
    plan_add(1'b1, NONSEQ, 1'b0, ADDR_ID, 3'd2, '0, 1'b0, 1'b0, '0, '0);
    ahb_execute(1'b1);
    if (!transfers[0].done)
      fail($sformatf("%s: read in the first cycle after the fabric reset not completed", what));
    else if (!transfers[0].error)
      fail($sformatf("%s: read of ID at the first hclk edge after the fabric reset answered OKAY (%h)", what,
                     transfers[0].rdata));

    // the next read ends its address phase at the fourth edge or later
    transfer_count = 0;
    plan_add(1'b1, NONSEQ, 1'b0, ADDR_ID, 3'd2, '0, 1'b0, 1'b0, '0, '0);
    ahb_execute(1'b0);
    if (!transfers[0].done || transfers[0].error)
      fail($sformatf("%s: read after the ERROR that followed the fabric reset answered %s", what,
                     outcome_name(transfers[0].done)));
    else if (transfers[0].rdata != ID_VALUE)
      fail($sformatf("%s: ID read %h after the fabric reset", what, transfers[0].rdata));
    bus_release();
  endtask

  // hresetn is released just after a rising hclk edge, never asynchronously
  task automatic fabric_release();
    @(posedge hclk);
    #(RELEASE_DELAY);
    hresetn = 1'b1;
  endtask

  // a first reset pulse brings the synchronizers to a known state and the second gives every reset net a
  // falling edge, which a two-state simulator needs when a synchronizer output starts at 0
  real reset_start = 0.0;

  task automatic power_on();
    wait_until(0.1);
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_until(0.1 + fabric_reset_minimum());
    rst_n = 1'b1;
    fabric_release();
    wait_until($realtime + 2.0 * HCLK_PERIOD + 0.5);
    reset_start = $realtime;
    rst_n = 1'b0;
    hresetn = 1'b0;
    shadow_reset();
    monitor_on = 1'b1;
  endtask

  task automatic power_up(input logic minimum);
    power_on();
    if (minimum) begin
      wait_until(reset_start + fabric_reset_minimum());
      rst_n = 1'b1;
      fabric_release();
    end else begin
      wait_until(reset_start + 8.0 * HCLK_PERIOD + random_offset(0.0, 20.0));
      fabric_release();
      wait_until($realtime + random_offset(0.0, 30.0));
      rst_n = 1'b1;
    end
  endtask

  task automatic wait_init_done();
    logic done;
    logic error;
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      ahb_single(1'b0, ADDR_STATUS, '0, done, error, status);
      if (done && !error && !status[0])
        return;
      if (cycle - start > 5000) begin
        fail($sformatf("STATUS %h %s 5000 cycles after the core reset", status, response_name(error)));
        return;
      end
    end
  endtask

  // clean core reset between cases
  task automatic core_reset_clean();
    wait_until($realtime + random_offset(1.0, 19.0));
    core_reset_assert();
    wait_until($realtime + 10.0 * HCLK_PERIOD);
    rst_n = 1'b1;
    wait_init_done();
    script_abort = 1'b0;
  endtask

  // test: a case from its folder
  task automatic test_case(input string name);
    load_case(name);
    power_up(1'b0);
    wait_init_done();
    arm_case_output();
    if (stress_output)
      fork
        drive_output_ready();
      join_none
    run_script();
    finish_case();
    if (name == "workload") begin
      real percent;
      if (counter_values[UPDATE_CYCLES] == 0) begin
        fail("workload: UPDATE_CYCLES is 0");
      end else begin
        percent = 100.0 * real'(counter_values[BUBBLE_CYCLES]) / real'(counter_values[UPDATE_CYCLES]);
        $display("FIGURE conflict_stall_pct %0.2f", percent);
        if (percent > 10.0)
          fail($sformatf("workload: bank-conflict bubbles are %0.2f%% of update cycles, above 10%%", percent));
      end
      $display("FIGURE readout_cycles %0d", counter_values[READOUT_CYCLES]);
    end else begin
      zero_tile({name, ", tile after the case"});
    end
  endtask

  // test: register access across the bridge
  task automatic test_ahb();
    real release_time;
    longint release_cycle;
    logic [31:0] status;
    logic [31:0] value;
    logic done;
    logic error;
    logic first_okay;

    power_on();
    wait_until(reset_start + 6.0 * HCLK_PERIOD + random_offset(0.0, 20.0));
    fabric_release();
    wait_hclk(8);

    // every access is an ERROR while the core is in reset; IDLE, BUSY and hsel low stay zero-wait OKAY
    core_error_expected = 1'b1;
    bus_acquire();
    plan_write(ADDR_PITCH, 32'h0000_00A5);
    plan_idle(1'b1, IDLE);
    plan_write(ADDR_CONTROL, 32'h0000_0001);
    plan_read(ADDR_ID);
    plan_idle(1'b1, BUSY);
    plan_write(ADDR_COEF + 12'h00C, 32'h0000_1234);
    plan_other(1'b1, ADDR_FOOTPRINT);
    plan_read(ADDR_STATUS);
    plan_write(ADDR_FOOTPRINT, 32'hDEAD_BEEF);
    plan_read(ADDR_PITCH);
    plan_run("core in reset");
    core_error_expected = 1'b0;

    // INIT is seen after release and ends about 512 core cycles later
    wait_until($realtime + random_offset(0.5, 19.5));
    rst_n = 1'b1;
    release_time = $realtime;
    release_cycle = cycle;
    first_okay = 1'b1;
    forever begin
      ahb_single(1'b0, ADDR_STATUS, '0, done, error, status);
      if (!done) begin
        fail("STATUS read not completed");
        break;
      end
      if (!error) begin
        if (first_okay && status != 32'h0000_0001)
          fail($sformatf("first STATUS read after the core reset is %h, expected INIT alone", status));
        first_okay = 1'b0;
        if (status[0] == 1'b0)
          break;
      end
      if (cycle - release_cycle > 2000) begin
        fail("STATUS.INIT still high 2000 cycles after the core reset");
        break;
      end
    end
    if (status != 32'h0000_0000)
      fail($sformatf("STATUS %h after INIT", status));
    if (cycle - release_cycle < 512 || cycle - release_cycle > 700)
      fail($sformatf("STATUS.INIT fell %0d core cycles after the reset, expected about 512", cycle - release_cycle));

    // reset values, so the writes answered with ERROR had no effect
    bus_acquire();
    plan_read(ADDR_ID);
    plan_read(ADDR_CONTROL);
    plan_read(ADDR_STATUS);
    for (int i = 0; i < register_count; i++)
      plan_read(rw_register(i));
    for (int i = 0; i < counter_count; i++)
      plan_read(counter_address(i));
    plan_run("reset values");

    // every bit of every RW register, both ways
    for (int pattern = 0; pattern < pattern_count; pattern++) begin
      bus_acquire();
      for (int i = 0; i < register_count; i++) begin
        case (pattern)
          0: value = 32'hFFFF_FFFF;
          1: value = 32'h0000_0000;
          2: value = 32'h5555_5555 ^ {32{random32() > 32'h8000_0000}};
          default: value = random32();
        endcase
        plan_write(rw_register(i), i == 0 ? value & ~RESYNC : value);
      end
      for (int i = 0; i < register_count; i++)
        plan_read(rw_register(i));
      plan_run($sformatf("RW registers, pattern %0d", pattern));
    end
    bus_acquire();
    for (int i = 5; i < register_count; i++)
      plan_write(rw_register(i), 32'(((i - 5) << 11) | ((i - 5) << 3) | 32'h0000_8004) ^ (random32() & 32'hFFFF_0000));
    for (int i = 5; i < register_count; i++)
      plan_read(rw_register(i));
    plan_write(ADDR_CONTROL, 32'hFFFF_FFF5);
    plan_read(ADDR_CONTROL);
    plan_read(ADDR_STATUS);
    plan_write(ADDR_CONTROL, 32'hFFFF_FFF6);
    plan_read(ADDR_CONTROL);
    plan_run("COEF rows and CONTROL");

    // read-only registers ignore writes with OKAY
    bus_acquire();
    plan_write(ADDR_ID, 32'hFFFF_FFFF);
    plan_write(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < counter_count; i++)
      plan_write(counter_address(i), random32() | 32'h0000_0001);
    plan_read(ADDR_ID);
    plan_read(ADDR_STATUS);
    for (int i = 0; i < counter_count; i++)
      plan_read(counter_address(i));
    plan_run("read-only registers");

    // sizes other than word, unaligned and unmapped addresses: ERROR, no effect
    bus_acquire();
    for (int i = 0; i < register_count; i++)
      for (int size = 0; size < size_count; size++)
        if (size != 2) begin
          plan_write(rw_register(i), ~shadow_value(rw_register(i)), 3'(size));
          plan_read(rw_register(i), 3'(size));
        end
    plan_read(ADDR_ID, 3'd1);
    plan_read(ADDR_STATUS, 3'd0);
    plan_run("non-word sizes");
    bus_acquire();
    for (int i = 0; i < register_count; i++)
      for (int offset = 1; offset < size_count / 2; offset++) begin
        plan_write(rw_register(i) + 12'(offset), ~shadow_value(rw_register(i)));
        plan_read(rw_register(i) + 12'(offset));
      end
    plan_read(ADDR_ID + 12'h002);
    plan_run("unaligned addresses");
    bus_acquire();
    for (int addr = 0; addr < 4096; addr += 4)
      if (!mapped(12'(addr))) begin
        if (random32() % 2 == 0)
          plan_write(12'(addr), random32());
        else
          plan_read(12'(addr));
      end
    plan_run("unmapped addresses");
    check_registers("registers after the ERROR transfers");

    // IDLE, BUSY and hsel low amid transfers; an INCR burst with BUSY beats
    bus_acquire();
    plan_idle(1'b1, IDLE);
    plan_read(ADDR_PITCH);
    plan_idle(1'b1, BUSY);
    plan_other(1'b1, ADDR_PITCH);
    plan_other(1'b0, ADDR_ID);
    plan_read(ADDR_PITCH);
    plan_other(1'b1, ADDR_FOOTPRINT);
    plan_write(ADDR_FOOTPRINT, 32'h0F1E_2D3C);
    plan_idle(1'b0, NONSEQ);
    plan_read(ADDR_FOOTPRINT);
    plan_idle(1'b1, IDLE);
    plan_idle(1'b1, IDLE);
    plan_read(ADDR_ID);
    plan_run("IDLE, BUSY and hsel low");
    bus_acquire();
    for (int i = 0; i < burst_length; i++) begin
      value = random32();
      plan_write(ADDR_COEF + 12'(4 * i), value);
      transfers[transfer_count - 1].trans = (i == 0) ? NONSEQ : SEQ;
      transfers[transfer_count - 1].burst = 3'b001;
      if (i % 3 == 1) begin
        plan_idle(1'b1, BUSY);
        transfers[transfer_count - 1].addr = ADDR_COEF + 12'(4 * i + 4);
      end
    end
    for (int i = 0; i < burst_length; i++) begin
      plan_read(ADDR_COEF + 12'(4 * i));
      transfers[transfer_count - 1].trans = (i == 0) ? NONSEQ : SEQ;
      transfers[transfer_count - 1].burst = 3'b001;
    end
    plan_run("INCR bursts");

    // random back-to-back mixture
    bus_acquire();
    for (int n = 0; n < 400; n++) begin
      case (random_range(0, 11))
        0, 1, 2, 3: plan_write(rw_register(random_range(1, RW_REGISTERS - 1)), random32());
        4, 5, 6: plan_read(rw_register(random_range(0, RW_REGISTERS - 1)));
        7: plan_read(ADDR_ID);
        8: begin
          value = random32();
          if (value[0])
            plan_write(rw_register(random_range(1, RW_REGISTERS - 1)) + 12'(random_range(0, 3)), random32(),
                       3'(random_range(0, 7)));
          else
            plan_read(12'(random_range(0, 1023) * 4));
        end
        9: plan_idle(1'b1, random32() % 2 == 0 ? IDLE : BUSY);
        10: plan_other(random32() % 2 == 0, rw_register(random_range(1, RW_REGISTERS - 1)));
        default: plan_idle(1'b0, IDLE);
      endcase
    end
    plan_run("random back-to-back transfers");
    check_registers("registers after the random transfers");

    // flow control: two held pings fill both halves, the third waits until RUN
    write_okay(ADDR_CONTROL, 32'h0000_0000);
    read_counters();
    for (int i = 0; i < counter_count; i++)
      counter_base[i] = counter_values[i];
    arm_zero_tile();
    send_empty_ping(1'b0, 1);
    send_empty_ping(1'b0, 1);
    begin
      longint start;
      start = cycle;
      do
        read_okay(ADDR_STATUS, status);
      while (status[4:3] != 2'd2 && cycle - start < 200);
      if (status != (32'h0000_0010 | status_flags()))
        fail($sformatf("STATUS %h with two pings held and RUN at 0, expected %h", status, 32'h0000_0010 | status_flags()));
    end
    fork
      send_empty_ping(1'b1, 1);
      begin
        for (int i = 0; i < 300; i++) begin
          @(negedge clk);
          if (s_axis_tready)
            fail("s_axis_tready high while both halves hold pings and RUN is 0");
        end
        write_okay(ADDR_CONTROL, RUN | COMMIT);
        do
          read_okay(ADDR_STATUS, status);
        while (!status[2] && expect_index < TILE_BEATS);
        if (!status[2])
          fail("STATUS.READOUT never seen during the readout");
      end
    join
    counter_base[PING_COUNT] += 2;
    finish_zero_tile("three held pings");

    // with one ping held and RUN at 0, a header that drops an incomplete ping takes that ping's half at once
    write_okay(ADDR_CONTROL, 32'h0000_0000);
    read_counters();
    for (int i = 0; i < counter_count; i++)
      counter_base[i] = counter_values[i];
    arm_zero_tile();
    send_empty_ping(1'b0, 1);
    ready_watch_beats = 1 << 30;
    ready_watch = 1'b1;
    send_partial_ping(random_range(0, 511));
    begin
      int sent;
      longint start;
      sent = beats_sent;
      start = cycle;
      ready_watch_beats = sent + 513;
      fork
        send_empty_ping(1'b1, 0);
        begin
          while (beats_sent < sent + 513 && cycle - start < 1500)
            clk_step();
          ready_watch = 1'b0;
          if (beats_sent < sent + 513) begin
            fail("a header after an incomplete ping was held back with one ping held and RUN at 0");
            write_okay(ADDR_CONTROL, RUN | COMMIT);
          end
        end
      join
    end
    begin
      longint start;
      start = cycle;
      do
        read_okay(ADDR_STATUS, status);
      while (status[4:3] != 2'd2 && cycle - start < 200);
      if (status != (32'h0000_0010 | status_flags()))
        fail($sformatf("STATUS %h after a held ping and the ping that dropped an incomplete one, expected %h",
                       status, 32'h0000_0010 | status_flags()));
    end
    read_okay(counter_address(MALFORMED_COUNT), value);
    if (value != counter_base[MALFORMED_COUNT] + 1)
      fail($sformatf("MALFORMED_COUNT %0d after a header that dropped an incomplete ping, expected %0d", value,
                     counter_base[MALFORMED_COUNT] + 1));
    write_okay(ADDR_CONTROL, RUN | COMMIT);
    counter_base[PING_COUNT] += 1;
    counter_base[MALFORMED_COUNT] += 1;
    finish_zero_tile("header after an incomplete ping");

    // a missing header with tlast counts once; CLEAR empties every counter
    begin
      logic accepted;
      send_beat({random32(), random32()}, 1'b0, 1'b1, 1, 1'b0, accepted);
      drive_stream_idle();
    end
    wait_clk(20);
    read_okay(counter_address(MALFORMED_COUNT), value);
    if (value != counter_base[MALFORMED_COUNT] + 1)
      fail($sformatf("MALFORMED_COUNT %0d after a sample beat with tlast outside a ping, expected %0d", value,
                     counter_base[MALFORMED_COUNT] + 1));
    bus_acquire();
    for (int i = 0; i < counter_count; i++) begin
      plan_read(counter_address(i));
      transfers[transfer_count - 1].check = 1'b0;
    end
    plan_write(ADDR_CONTROL, 32'h0000_0003);
    plan_read(ADDR_CONTROL);
    for (int i = 0; i < counter_count; i++)
      plan_read(counter_address(i));
    plan_run("CLEAR");
    if (transfers[PING_COUNT].rdata == 0 || transfers[TILE_COUNT].rdata == 0 || transfers[READOUT_CYCLES].rdata == 0)
      fail("counters were zero before CLEAR");

    // zero tile with every COEF row in use
    bus_acquire();
    for (int i = 0; i < row_count; i++)
      plan_write(ADDR_COEF + 12'(4 * i), random32());
    plan_run("COEF rows");
    zero_tile("zero tile");

    // fabric reset: the core keeps its registers
    bus_acquire();
    for (int i = 1; i < 5; i++)
      plan_write(rw_register(i), random32());
    plan_run("registers before the fabric reset");
    fabric_reset_pulse(fabric_reset_minimum() + random_offset(0.0, 60.0), "fabric reset");
    check_registers("registers after the fabric reset");

    // core reset: ERROR meanwhile, reset values after it, and processing restarts
    wait_until($realtime + random_offset(0.5, 19.5));
    core_reset_assert();
    script_abort = 1'b0;
    wait_hclk(6);
    core_error_expected = 1'b1;
    bus_acquire();
    plan_write(ADDR_PITCH, 32'h0000_005A);
    plan_read(ADDR_ID);
    plan_write(ADDR_COEF + 12'h07C, 32'h0000_7FFF);
    plan_run("core in reset");
    core_error_expected = 1'b0;
    wait_until($realtime + random_offset(0.5, 19.5));
    rst_n = 1'b1;
    core_restart_offer(1'b1);
    core_restart_finish("core reset");
  endtask

  // test: resets
  int trigger_beat = -1;

  task automatic wait_trigger(input int kind);
    logic [31:0] status;
    case (kind)
      0: wait (script_beat_index >= trigger_beat || script_done);
      1: begin
        wait (expect_index >= expect_total - TILE_BEATS || case_over);
        do
          read_okay(ADDR_STATUS, status);
        while (!status[2] && expect_index == expect_total - TILE_BEATS && !case_over);
        wait_clk(random_range(0, 600));
      end
      default: begin
        int target;
        target = expect_total - TILE_BEATS + random_range(1, TILE_BEATS - 24);
        wait (expect_index >= target || case_over);
      end
    endcase
  endtask

  // kind 0: while streaming, 1: in the first readout pass, 2: in the second pass
  task automatic core_reset_in_case(input int kind, input logic minimum, input string what);
    core_reset_clean();
    arm_case_output();
    trigger_beat = random_range(0, script_beats - 1);
    fork
      run_script();
      begin
        real start;
        wait_trigger(kind);
        wait_until($realtime + random_offset(0.5, 8.0));
        start = $realtime;
        core_reset_assert();
        if (!minimum) begin
          wait_hclk(5);
          core_error_expected = 1'b1;
          bus_acquire();
          plan_write(ADDR_PITCH, random32());
          plan_read(ADDR_ID);
          plan_run({what, ", access during the core reset"});
          core_error_expected = 1'b0;
        end
        wait_until(start + (minimum ? core_reset_minimum() : core_reset_minimum() + random_offset(20.0, 200.0)));
        rst_n = 1'b1;
        core_restart_offer(1'b1);
      end
    join
    script_abort = 1'b0;
    core_restart_finish(what);
  endtask

  task automatic fabric_reset_in_case(input int kind, input logic minimum, input string what);
    core_reset_clean();
    arm_case_output();
    trigger_beat = random_range(0, script_beats - 1);
    fork
      begin
        run_script();
        finish_case();
      end
      begin
        wait_trigger(kind);
        fabric_reset_pulse(minimum ? fabric_reset_minimum() : fabric_reset_minimum() + random_offset(0.0, 200.0), what);
      end
    join
    check_registers({what, ", registers after the case"});
  endtask

  task automatic both_resets_in_case(input int kind, input string what);
    core_reset_clean();
    arm_case_output();
    trigger_beat = random_range(0, script_beats - 1);
    fork
      run_script();
      begin
        real start;
        wait_trigger(kind);
        wait_until($realtime + random_offset(0.5, 8.0));
        start = $realtime;
        core_reset_assert();
        hresetn = 1'b0;
        wait_until(start + fabric_reset_minimum());
        rst_n = 1'b1;
        fabric_release();
        core_restart_offer(!engine_busy);
      end
    join
    script_abort = 1'b0;
    core_restart_finish(what);
  endtask

  // the test transfer in cycle k (0 is its address phase) of which a reset asserts
  task automatic reset_at_cycle(input int k);
    @(posedge hclk);
    repeat (k) @(posedge hclk);
    wait_until($realtime + random_offset(DRIVE_DELAY + 0.2, 19.8));
  endtask

  // a fabric reset in each cycle of a write; the register holds its old or its new value
  task automatic fabric_reset_in_write(input int k, input int register);
    logic [11:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] seen;
    logic completed;
    logic error;
    logic first_done;
    logic first_error;
    logic [31:0] first_data;
    real start;
    string what;
    addr = rw_register(register);
    old_value = shadow_value(addr);
    new_value = old_value ^ write_mask(addr);
    what = $sformatf("fabric reset in cycle %0d of a write to %h", k, addr);
    bus_acquire();
    plan_add(1'b1, NONSEQ, 1'b1, addr, 3'd2, new_value, 1'b0, 1'b0, '0, '0);
    fork
      ahb_execute(1'b0);
      begin
        reset_at_cycle(k);
        start = $realtime;
        hresetn = 1'b0;
      end
    join
    completed = transfers[0].done;
    error = transfers[0].error;
    wait_until(start + fabric_reset_minimum());
    fabric_release();
    transfer_count = 0;
    plan_add(1'b1, NONSEQ, 1'b0, addr, 3'd2, '0, 1'b0, 1'b0, '0, '0);
    ahb_execute(1'b1);
    first_done = transfers[0].done;
    first_error = transfers[0].error;
    first_data = transfers[0].rdata;
    if (!first_done)
      fail({what, ": read in the first cycle after the reset not completed"});
    else if (!first_error)
      fail({what, ": read at the first hclk edge after the reset answered OKAY"});
    bus_release();
    wait_core_access();
    read_okay(addr, seen);
    if (seen != old_value && seen != new_value)
      fail($sformatf("%s: read %h, neither the old %h nor the new %h", what, seen, old_value, new_value));
    else if (completed && !error && seen != new_value)
      fail($sformatf("%s: write answered OKAY before the reset, but the register holds %h", what, seen));
    else if (completed && error)
      fail($sformatf("%s: write answered ERROR", what));
    if (first_done && !first_error && first_data != seen)
      fail($sformatf("%s: first read after the reset returned %h, later reads %h", what, first_data, seen));
    shadow[addr[11:2]] = seen;
    check_registers(what);
  endtask

  // a core reset in each cycle of a read; OKAY data is the old or the reset value, never a mixture
  task automatic core_reset_in_read(input int k, input logic use_id);
    logic [11:0] addr;
    logic [31:0] old_value;
    logic [31:0] reset_value;
    real start;
    string what;
    addr = use_id ? ADDR_ID : ADDR_FOOTPRINT;
    if (!use_id)
      write_okay(addr, random32() | 32'h8421_8421);
    old_value = shadow_value(addr);
    reset_value = use_id ? ID_VALUE : 32'h0;
    what = $sformatf("core reset in cycle %0d of a read of %h", k, addr);
    bus_acquire();
    plan_add(1'b1, NONSEQ, 1'b0, addr, 3'd2, '0, 1'b0, 1'b0, '0, '0);
    fork
      begin
        ahb_execute(1'b0);
        if (!transfers[0].done)
          fail({what, ": not completed"});
        else if (!transfers[0].error && transfers[0].rdata != old_value && transfers[0].rdata != reset_value)
          fail($sformatf("%s: returned %h with OKAY, neither %h nor %h", what, transfers[0].rdata, old_value,
                         reset_value));
        bus_release();
      end
      begin
        reset_at_cycle(k);
        start = $realtime;
        core_reset_assert();
        wait_until(start + core_reset_minimum());
        rst_n = 1'b1;
        core_restart_offer(1'b1);
      end
    join
    script_abort = 1'b0;
    core_restart_finish(what);
  endtask

  // a core reset at its minimum length in each cycle of a pending write; ERROR means no effect
  task automatic core_reset_in_write(input int k, input logic both);
    logic [31:0] new_value;
    logic completed;
    logic error;
    logic [31:0] seen;
    real start;
    string what;
    new_value = random32() | 32'h1248_1248;
    what = $sformatf("core reset in cycle %0d of a write", k);
    if (both)
      what = $sformatf("core and fabric resets in cycle %0d of a write", k);
    bus_acquire();
    plan_add(1'b1, NONSEQ, 1'b1, ADDR_FOOTPRINT, 3'd2, new_value, 1'b0, 1'b0, '0, '0);
    fork
      begin
        ahb_execute(1'b0);
        completed = transfers[0].done;
        error = transfers[0].error;
        if (!both && !completed)
          fail({what, ": not completed"});
        bus_release();
      end
      begin
        reset_at_cycle(k);
        start = $realtime;
        core_reset_assert();
        if (both)
          hresetn = 1'b0;
        wait_until(start + (both ? fabric_reset_minimum() : core_reset_minimum()));
        rst_n = 1'b1;
        if (both)
          fabric_release();
        core_restart_offer(1'b1);
      end
    join
    script_abort = 1'b0;
    wait_core_access();
    read_okay(ADDR_FOOTPRINT, seen);
    if (seen != 32'h0 && !(completed && !error && !both && seen == new_value))
      fail($sformatf("%s: FOOTPRINT %h after the reset, the write %s", what, seen,
                     completed ? {"answered ", response_name(error)} : "not completed"));
    shadow[ADDR_FOOTPRINT[11:2]] = seen;
    core_restart_finish(what);
  endtask

  task automatic test_resets();
    int cycles;
    load_case(restart_case);

    // power-up: both resets together at their minimum length, from whatever state the simulator starts in
    power_up(1'b1);
    core_restart_offer(1'b1);
    core_restart_finish("power-up at the minimum reset length");

    // each reset alone in mid-traffic, then at the minimum lengths, alone and together, from random points of a case
    for (int i = 0; i < scenario_count; i++) begin
      int kind;
      int resets;
      logic minimum;
      string what;
      kind = i < 5 ? (i < 3 ? i : 2 * (i - 3)) : random_range(0, 2);
      resets = i < 3 ? 0 : i < 5 ? 1 : (i - 5) % 3;
      minimum = i >= 5;
      case (resets)
        0: what = "core reset";
        1: what = "fabric reset";
        default: what = "core and fabric resets";
      endcase
      if (minimum)
        what = {what, " at the minimum length"};
      case (kind)
        0: what = {what, " while streaming"};
        1: what = {what, " in the first readout pass"};
        default: what = {what, " in the readout"};
      endcase
      case (resets)
        0: core_reset_in_case(kind, minimum, what);
        1: fabric_reset_in_case(kind, minimum, what);
        default: both_resets_in_case(kind, what);
      endcase
    end

    // each cycle of a bridge transfer
    cycles = max_waits + 2;
    if (cycles < 8)
      cycles = 8;
    for (int k = 0; k <= cycles; k++)
      fabric_reset_in_write(k, k % RW_REGISTERS);
    for (int k = 0; k <= cycles; k++)
      core_reset_in_read(k, k % 2 == 0);
    for (int k = 0; k <= 2 * cycles + 1; k++)
      core_reset_in_write(k / 2, k % 2 == 1);

    // the case once more, whole
    core_reset_clean();
    arm_case_output();
    run_script();
    finish_case();
  endtask

  // test: in test mode the core reset acts straight from its port, and the scan chains carry scan_in to scan_out
  task automatic test_scan();
    logic [7:0] pattern;
    test_mode = 1'b1;
    power_on();
    wait_until(reset_start + fabric_reset_minimum());
    fabric_release();

    // s_axis_tready rises at the first clk edge after the release, with no synchronizer delay
    for (int i = 0; i < 4; i++) begin
      if (i > 0) begin
        wait_until($realtime + random_offset(0.5, 19.5));
        core_reset_assert();
        script_abort = 1'b0;
      end
      wait_until($realtime + core_reset_minimum() + random_offset(0.0, 20.0));
      rst_n = 1'b1;
      @(posedge clk);
      @(negedge clk);
      if (!s_axis_tready)
        fail("s_axis_tready low after the first clk edge that follows the core reset's release in test mode");
      wait_clk(random_range(1, 40));
    end
    wait_init_done();

    // the fabric side takes a read whose address phase ends at the third hclk edge after hresetn rises
    for (int i = 0; i < 4; i++) begin
      real start;
      bus_acquire();
      wait_until($realtime + random_offset(0.5, 19.5));
      start = $realtime;
      hresetn = 1'b0;
      wait_until(start + fabric_reset_minimum() + random_offset(0.0, 20.0));
      fabric_release();
      wait_hclk(FABRIC_RELEASE_EDGES - 1);
      plan_add(1'b1, NONSEQ, 1'b0, ADDR_ID, 3'd2, '0, 1'b0, 1'b0, '0, '0);
      ahb_execute(1'b1);
      if (!transfers[0].done || transfers[0].error || transfers[0].rdata != ID_VALUE)
        fail($sformatf("read of ID at the third hclk edge after the fabric reset's release in test mode: %s, %h",
                       transfers[0].done ? response_name(transfers[0].error) : "not completed", transfers[0].rdata));
      bus_release();
    end
    check_registers("registers in test mode");
    zero_tile("zero tile in test mode");

    // shift a pattern and its complement until every chain holds it; the port behaviour is not defined meanwhile.
    // scan_out must keep the pattern for SHIFT_HOLD cycles, because the old chain contents can match it briefly
    hclk_step();
    monitor_on = 1'b0;
    scan_en = 1'b1;
    pattern = 8'(random32());
    for (int p = 0; p < 2; p++) begin
      int shifts;
      int held;
      scan_in = (p == 0) ? pattern : ~pattern;
      shifts = 0;
      held = 0;
      while (held < SHIFT_HOLD && shifts < SHIFT_LIMIT) begin
        hclk_step();
        shifts++;
        held = (scan_out === scan_in) ? held + 1 : 0;
      end
      if (held < SHIFT_HOLD)
        fail($sformatf("scan_out %h after shifting %h for %0d hclk cycles", scan_out, scan_in, shifts));
      else
        $display("scan_out followed scan_in %h after %0d hclk cycles of shifting", scan_in, shifts - held);
    end

    // back to functional mode through a reset of both domains
    scan_en = 1'b0;
    core_reset_assert();
    hresetn = 1'b0;
    reset_start = $realtime;
    #(DRIVE_DELAY);
    monitor_on = 1'b1;
    test_mode = 1'b0;
    scan_in = '0;
    wait_until(reset_start + fabric_reset_minimum());
    rst_n = 1'b1;
    fabric_release();
    script_abort = 1'b0;
    wait_init_done();
    check_registers("registers after the scan shift");
    zero_tile("zero tile after the scan shift");
  endtask

  // test: a run of zero tiles, with TILE_COUNT read after each
  task automatic test_tiles();
    logic [31:0] value;
    power_up(1'b0);
    wait_init_done();
    for (int i = 0; i < counter_count; i++)
      counter_base[i] = '0;
    counter_base[PING_COUNT] = 32'(tile_count - 1);
    counter_base[TILE_COUNT] = 32'(tile_count - 1);
    arm_zero_tile();
    expect_total = tile_count * TILE_BEATS;
    program_zero_tile();
    fork
      for (int i = 0; i < tile_count; i++)
        send_empty_ping(1'b1, i == 0 ? 1 : 0);
      for (int i = 1; i <= tile_count; i++) begin
        wait (expect_index >= i * TILE_BEATS);
        read_okay(counter_address(TILE_COUNT), value);
        if (value != 32'(i))
          fail($sformatf("TILE_COUNT %0d after the last beat of tile %0d", value, i));
      end
    join
    finish_zero_tile("tile run");
  endtask

  `include "bpp_review.svh"

  // each cycle in which s_axis_tready is low is named by the beat offered then, or by the cycle of the gap
  localparam int FALL_WATCH = 200;

  int gap_count = 0;
  logic gap_watch = 1'b0;
  int gap_base = 0;
  int gap_cycle = 0;
  int gap_low_cycles = 0;
  string gap_low_list = "";

  always @(negedge clk)
    if (gap_watch && !s_axis_tready) begin
      if (gap_low_cycles < 8)
        gap_low_list = {gap_low_list, gap_cycle > 0 ? $sformatf(" gap cycle %0d", gap_cycle)
                        : beats_sent == gap_base ? " header" : $sformatf(" sample %0d", beats_sent - gap_base - 1)};
      gap_low_cycles++;
    end

  // header and samples 0 to 510 back to back, s_axis_tvalid low for gap cycles, then sample 511
  task automatic send_late_last(input int gap, input string what);
    logic [31:0] noise;
    logic accepted;
    int fall;
    noise = random32();
    clk_step();
    gap_base = beats_sent;
    gap_cycle = 0;
    gap_low_cycles = 0;
    gap_low_list = "";
    gap_watch = 1'b1;
    send_beat(empty_header(1'b1), 1'b1, noise[0], 0, 1'b0, accepted);
    for (int k = 0; k < 511; k++)
      send_beat({random32(), random32()}, 1'b0, 1'b0, 0, 1'b0, accepted);
    drive_stream_idle();
    for (int i = 1; i <= gap; i++) begin
      gap_cycle = i;
      clk_step();
    end
    gap_cycle = 0;
    send_beat({random32(), random32()}, 1'b0, 1'b1, 0, 1'b0, accepted);
    gap_watch = 1'b0;
    drive_stream_idle();
    if (gap_low_cycles > 0)
      fail($sformatf("%s: s_axis_tready low in %0d cycles from the header to the last sample beat, at%s", what,
                     gap_low_cycles, gap_low_list));

    // both halves are full from the cycle after the last sample beat
    fall = 0;
    for (int i = 1; i <= FALL_WATCH; i++) begin
      @(negedge clk);
      if (!s_axis_tready && fall == 0)
        fall = i;
      else if (s_axis_tready && fall > 0) begin
        fail($sformatf("%s: s_axis_tready high again %0d cycles after the last sample beat, with both halves full",
                       what, i));
        break;
      end
    end
    if (fall != 1)
      fail($sformatf("%s: s_axis_tready %s after the last sample beat, expected low from the next cycle", what,
                     fall == 0 ? $sformatf("still high %0d cycles", FALL_WATCH) : $sformatf("fell %0d cycles", fall)));
    $display("%s: s_axis_tready low in %0d cycles up to the last sample beat, and from cycle %0d after it", what,
             gap_low_cycles, fall);
  endtask

  // ping P held in one half, by a running readout or by RUN at 0, and ping Q into the other
  task automatic gap_scenario(input logic run, input int gap);
    logic [31:0] status;
    longint start;
    string what;
    what = $sformatf("ready_gap, RUN %0d, gap of %0d", run, gap);
    read_counters();
    for (int i = 0; i < counter_count; i++)
      counter_base[i] = counter_values[i];
    arm_zero_tile();
    if (run) begin
      expect_total = 2 * TILE_BEATS;
      send_empty_ping(1'b1, 1);
      start = cycle;
      do
        read_okay(ADDR_STATUS, status);
      while (!status[2] && cycle - start < 500);
    end else begin
      write_okay(ADDR_CONTROL, 32'h0);
    end
    send_empty_ping(1'b0, 1);
    read_okay(ADDR_STATUS, status);
    if (status[4:3] != 2'd1 || status[2] != run)
      fail($sformatf("%s: STATUS %h before ping Q, expected one ping held%s", what, status,
                     run ? " during a readout" : ""));
    send_late_last(gap, what);
    read_okay(ADDR_STATUS, status);
    if (status[4:3] != 2'd2 || status[2] != run)
      fail($sformatf("%s: STATUS %h after ping Q, expected two pings held%s", what, status,
                     run ? " during a readout" : ""));
    if (!run)
      write_okay(ADDR_CONTROL, RUN);
    counter_base[PING_COUNT] += run ? 2 : 1;
    counter_base[TILE_COUNT] += run ? 1 : 0;
    finish_zero_tile(what);
  endtask

  // test: s_axis_tready while a ping's last sample beat comes late, with the other half held
  task automatic test_ready_gap();
    power_up(1'b0);
    wait_init_done();
    program_zero_tile();
    for (int run = 1; run >= 0; run--)
      for (int gap = 1; gap <= gap_count; gap++)
        gap_scenario(run[0], gap);
  endtask

  // a STATUS read against the last sample beat of a ping whose other beats have been sent, aimed as in
  // aimed_collision but with the address phase ending STATUS_LEAD hclk edges ahead, far enough for the largest
  // offset. The beat is taken at the edge that ends cycle t, and the cycle of the access is t + offset
  localparam int STATUS_LEAD = 24;
  localparam logic [31:0] BUSY_BITS = 32'h0000_001E;
  localparam logic [31:0] DISCARD_BITS = 32'h0000_0087;

  int offset_low = 0;
  int offset_high = 0;
  logic [31:0] offset_status [0:63];
  logic offset_covered [0:63];

  task automatic aimed_status(input int offset, input logic [63:0] data, input string what, output logic [31:0] status,
                              output longint beat_edge);
    real request_time;
    longint access_edge;
    logic taken;
    logic early;
    bus_acquire();
    wait_hclk(AIM_IDLE);
    forever begin
      @(posedge hclk);
      request_time = $realtime + real'(STATUS_LEAD) * HCLK_PERIOD;
      if (clk_edge_distance(request_time) >= AIM_CLEARANCE)
        break;
    end
    access_edge = clk_edge_after(request_time) + 2;
    beat_edge = access_edge - longint'(offset);
    early = cycle >= beat_edge;
    plan_add(1'b1, NONSEQ, 1'b0, ADDR_STATUS, 3'd2, '0, 1'b0, 1'b0, '0, '0);
    taken = 1'b0;
    fork
      begin
        wait_hclk(STATUS_LEAD - 1);
        ahb_execute(1'b1);
      end
      begin
        if (!early) begin
          wait (cycle == beat_edge);
          #(DRIVE_DELAY);
          s_axis_tdata <= data;
          s_axis_tuser <= 1'b0;
          s_axis_tlast <= 1'b1;
          s_axis_tvalid <= 1'b1;
          @(posedge clk);
          taken = s_ready_q && rst_n;
          #(DRIVE_DELAY);
          drive_stream_idle();
        end
      end
    join
    status = transfers[0].rdata;
    offset_covered[offset - offset_low] = !early && taken && transfers[0].done && !transfers[0].error;
    offset_status[offset - offset_low] = status;
    if (early)
      fail($sformatf("%s: beat edge %0d already passed at cycle %0d", what, beat_edge, cycle));
    else if (!taken)
      fail($sformatf("%s: last sample beat not taken at its clk edge", what));
    if (!transfers[0].done || transfers[0].error)
      fail($sformatf("%s: read of STATUS answered %s", what, outcome_name(transfers[0].done)));
    bus_release();
  endtask

  task automatic send_head_zero(input logic [63:0] header);
    logic accepted;
    send_beat(header, 1'b1, 1'b0, 1, 1'b0, accepted);
    for (int k = 0; k < 511; k++)
      send_beat(64'h0, 1'b0, 1'b0, 0, 1'b0, accepted);
    drive_stream_idle();
  endtask

  // offsets read, with each STATUS value, and the number of offsets 0 to 40 covered
  task automatic offset_summary(input string what);
    string line;
    int covered;
    line = "";
    covered = 0;
    for (int k = offset_low; k <= offset_high; k++) begin
      line = {line, $sformatf(" %0d:%02h", k, offset_status[k - offset_low][7:0])};
      if (k >= 0 && k <= 40 && offset_covered[k - offset_low])
        covered++;
    end
    $display("status_gap: %s, STATUS at t+k, k:value,%s", what, line);
    $display("status_gap: %s, %0d of the offsets 0 to 40 covered", what, covered);
    if (covered < 41)
      fail($sformatf("%s: %0d of the offsets 0 to 40 covered, expected 41", what, covered));
  endtask

  // one-pixel ping that ends its tile, read at each offset from its last sample beat; zero samples keep the
  // tile at zero
  task automatic status_walk_sweep();
    logic [63:0] header;
    logic [31:0] status;
    longint beat_edge;
    int first_held;
    int first_busy;
    int scenarios;
    string what;
    write_okay(ADDR_PITCH, 32'd8);
    write_okay(ADDR_FOOTPRINT, 32'h0);
    program_zero_tile();
    read_counters();
    for (int i = 0; i < counter_count; i++)
      counter_base[i] = counter_values[i];
    header = {1'b1, 5'd3, 5'd3, 7'd10, 11'd100, 11'd100, 12'd0, 12'd40};
    first_held = offset_high + 1;
    first_busy = offset_high + 1;
    scenarios = 0;
    for (int k = offset_low; k <= offset_high; k++) begin
      what = $sformatf("status_gap, STATUS at t+%0d of a one-pixel ping", k);
      write_okay(ADDR_CONTROL, RUN | COMMIT);
      arm_zero_tile();
      send_head_zero(header);
      aimed_status(k, 64'h0, what, status, beat_edge);
      if (status[4:3] != 2'd0 && first_held > offset_high)
        first_held = k;
      if ((status & BUSY_BITS) != 0 && first_busy > offset_high)
        first_busy = k;
      if (k > first_busy && (status & BUSY_BITS) == 0)
        fail($sformatf("%s: STATUS %h, none of HELD, WALK and READOUT, which were seen from t+%0d", what, status,
                       first_busy));
      if ((status & DISCARD_BITS & ~BUSY_BITS) != 0)
        fail($sformatf("%s: STATUS %h shows INIT or RESYNC", what, status));
      wait_output_done(what);
      wait_clk(50);
      wait_idle(what);
      shadow_tile_taken();
      expect_mode = 0;
      scenarios++;
    end
    offset_summary("one-pixel walk and readout");
    $display("status_gap: HELD, WALK or READOUT first seen at t+%0d, HELD at t+%0d", first_busy, first_held);
    if (first_busy < 2 || first_busy > 3)
      fail($sformatf("status_gap: HELD, WALK or READOUT first seen at t+%0d, expected t+2 or t+3", first_busy));
    read_counters();
    if (counter_values[PING_COUNT] != counter_base[PING_COUNT] + 32'(scenarios)
        || counter_values[TILE_COUNT] != counter_base[TILE_COUNT] + 32'(scenarios)
        || counter_values[UPDATE_CYCLES] != counter_base[UPDATE_CYCLES] + 32'(scenarios))
      fail($sformatf("status_gap: PING_COUNT, TILE_COUNT and UPDATE_CYCLES moved by %0d, %0d and %0d over %0d tiles",
                     counter_values[PING_COUNT] - counter_base[PING_COUNT],
                     counter_values[TILE_COUNT] - counter_base[TILE_COUNT],
                     counter_values[UPDATE_CYCLES] - counter_base[UPDATE_CYCLES], scenarios));
  endtask

  // RESYNC, then one ping with last set, which ends the discard; STATUS read at each offset from its last sample
  // beat, then polled until the zeroing pass has ended
  task automatic status_discard_sweep(input logic staged);
    logic [31:0] status;
    logic [31:0] expected;
    longint beat_edge;
    logic init_seen;
    int pass_end;
    int pass_min;
    int pass_max;
    string what;
    string setting;
    setting = staged ? "with a set staged" : "with no set staged";
    if (staged)
      write_okay(ADDR_CONTROL, RUN | COMMIT);
    read_counters();
    for (int i = 0; i < counter_count; i++)
      counter_base[i] = counter_values[i];
    pass_min = 1 << 30;
    pass_max = 0;
    for (int k = offset_low; k <= offset_high; k++) begin
      what = $sformatf("status_gap, STATUS at t+%0d of a discard %s", k, setting);
      write_okay(ADDR_CONTROL, RUN | RESYNC);
      send_head(empty_header(1'b1), 511);
      aimed_status(k, {random32(), random32()}, what, status, beat_edge);
      if ((status & DISCARD_BITS) == 0)
        fail($sformatf("%s: STATUS %h, none of RESYNC, WALK, READOUT and INIT", what, status));
      init_seen = status[0];
      forever begin
        read_okay(ADDR_STATUS, status);
        if (status[0])
          init_seen = 1'b1;
        else if (init_seen)
          break;
        if ((status & DISCARD_BITS) == 0) begin
          fail($sformatf("%s: STATUS %h about t+%0d, none of RESYNC, WALK, READOUT and INIT", what, status,
                         cycle - beat_edge));
          break;
        end
        if (cycle - beat_edge > 2000) begin
          fail($sformatf("%s: STATUS %h at t+%0d, zeroing pass not ended", what, status, cycle - beat_edge));
          break;
        end
      end
      pass_end = int'(cycle - beat_edge);
      if (pass_end < pass_min)
        pass_min = pass_end;
      if (pass_end > pass_max)
        pass_max = pass_end;
      if (init_seen && !status[0] && (pass_end < 512 || pass_end > 800))
        fail($sformatf("%s: INIT seen clear at t+%0d, expected a pass of 512 cycles after the discard", what,
                       pass_end));
      shadow[ADDR_STATUS[11:2]][RESYNC_BIT] = 1'b0;
      expected = {26'b0, staged, 5'b0};
      if (status != expected)
        fail($sformatf("%s: STATUS %h after the zeroing pass, expected %h", what, status, expected));
    end
    offset_summary({"discard ", setting});
    $display("status_gap: discard %s, INIT seen clear at t+%0d to t+%0d", setting, pass_min, pass_max);
    read_counters();
    if (counter_values[PING_COUNT] != counter_base[PING_COUNT]
        || counter_values[TILE_COUNT] != counter_base[TILE_COUNT])
      fail($sformatf("status_gap: discard %s, PING_COUNT moved by %0d and TILE_COUNT by %0d", setting,
                     counter_values[PING_COUNT] - counter_base[PING_COUNT],
                     counter_values[TILE_COUNT] - counter_base[TILE_COUNT]));
  endtask

  // test: STATUS never reads idle while a ping is on its way through, nor between a discard and its zeroing pass
  task automatic test_status_gap();
    power_up(1'b0);
    wait_init_done();
    status_walk_sweep();
    status_discard_sweep(1'b0);
    status_discard_sweep(1'b1);
    zero_tile("status_gap, tile after the discards");
  endtask

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", restart_case));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("failure_limit=%d", failure_limit));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h2545_F491;
    if (random_state == 0)
      random_state = 32'h1;
    repeat (4) void'(random32());
    half_clk = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    register_count = RW_REGISTERS;
    counter_count = 6;
    row_count = 32;
    size_count = 8;
    scenario_count = 11;
    pattern_count = 5;
    burst_length = 8;
    access_tries = 40;
    tile_count = TILE_RUN;
    gap_count = 3;
    offset_low = -2;
    offset_high = 44;
    hclk_offset = real'(random_range(100, 19900)) / 1000.0;
    if (test_name == "stress" || $test$plusargs("stress")) begin
      stress_input = 1'b1;
      stress_output = 1'b1;
    end
    shadow_reset();
    $display("test %s, seed %0d, clk period %0.3f ns, hclk phase %0.3f ns", test_name, seed, 2.0 * half_clk,
             hclk_offset);
    fork
      forever #(half_clk) clk = ~clk;
      begin
        #(hclk_offset);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
      end
    join_none

    // a comma-separated list runs its tests one after the other, each from a power-up
    begin
      string rest;
      string item;
      int split;
      rest = test_name;
      while (rest.len() > 0) begin
        split = rest.len();
        for (int i = 0; i < rest.len(); i++)
          if (rest[i] == ",") begin
            split = i;
            break;
          end
        item = rest.substr(0, split - 1);
        rest = split < rest.len() ? rest.substr(split + 1, rest.len() - 1) : "";
        $display("test %s", item);
        case (item)
          "ahb": test_ahb();
          "resets": test_resets();
          "scan": test_scan();
          "tiles": test_tiles();
          "drain": test_drain();
          "release": test_release();
          "sets": test_sets();
          "resync": test_resync();
          "cut": test_cut();
          "collide": test_collide();
          "resync_walk": test_resync_walk();
          "ready_gap": test_ready_gap();
          "status_gap": test_status_gap();
          default: test_case(item);
        endcase
      end
    end

    wait_clk(20);
    $display("%0d tiles taken with m_axis_tready held high, one beat every %0d cycles", held_tiles, held_gap);
    $display("bridged accesses: reads up to %0d wait states (%0d to the idle bridge), writes up to %0d (%0d)",
             max_read_waits, max_idle_read_waits, max_write_waits, max_idle_write_waits);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d failures", failures);
    $finish(0);
  end

  // watchdog
  initial begin
    real limit_us;
    limit_us = 10000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: no end after %0.0f us of simulated time", limit_us);
    $finish(0);
  end

endmodule
