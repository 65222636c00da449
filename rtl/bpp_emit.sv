module bpp_emit #(
  parameter int DEPTH = 4,
  parameter int LEVEL_BITS = $clog2(DEPTH + 1)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_user,
  input  logic        in_last,
  output logic [LEVEL_BITS-1:0] level,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast
);

  localparam int ENTRIES = DEPTH - 1;

  logic [ENTRIES-1:0] write_select;
  logic [ENTRIES-1:0] read_select;
  logic [LEVEL_BITS-1:0] store_count;
  logic [33:0]        store_data [ENTRIES];
  logic [33:0]        store_head;
  logic [33:0]        in_word;
  logic               store_empty;
  logic               in_ready;
  logic               accept;
  logic               load_out;
  logic               pop;
  logic               push;

  assign in_word     = {in_user, in_last, in_data};
  assign store_empty = (store_count == '0);
  assign level       = store_count + LEVEL_BITS'(m_axis_tvalid);
  assign in_ready    = (level < LEVEL_BITS'(DEPTH));
  assign accept      = in_valid & in_ready;

  // the port ready is the load enable of the output register
  assign load_out = ~m_axis_tvalid | m_axis_tready;
  assign pop      = load_out & ~store_empty;
  assign push     = accept & ~(load_out & store_empty);

  // head of the store
  always_comb begin
    store_head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      store_head = store_head | (store_data[i] & {34{read_select[i]}});
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (load_out) begin
      m_axis_tvalid <= ~store_empty | accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (load_out) begin
      if (!store_empty) begin
        {m_axis_tuser, m_axis_tlast, m_axis_tdata} <= store_head;
      end else begin
        {m_axis_tuser, m_axis_tlast, m_axis_tdata} <= in_word;
      end
    end
  end

  // store pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= ENTRIES'(1);
      read_select  <= ENTRIES'(1);
      store_count  <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
      if (pop) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      store_count <= store_count + LEVEL_BITS'(push) - LEVEL_BITS'(pop);
    end
  end

  // store entries, each written through its own clock gate
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [33:0] entry;

    bpp_clock_gate u_gate (
      .clk        (clk),
      .enable     (push & write_select[i]),
      .scan_enable(scan_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= in_word;
      end
    end

    assign store_data[i] = entry;
  end

endmodule
