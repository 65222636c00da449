module bpp_ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        fabric_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_enable,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        register_access,
  output logic        register_write,
  output logic [9:0]  register_address,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data
);

  // fabric side
  logic        core_ready;
  logic        acknowledge_seen;
  logic        request;
  logic        pending;
  logic        error_first;
  logic        transfer;
  logic        mapped;
  logic        rejected;
  logic        waiting;
  logic        raise;
  logic        complete;
  logic        abandon;
  logic        accept_direct;
  logic        accept_deferred;
  logic [9:0]  held_address;
  logic        held_write;
  logic [31:0] held_data;
  logic        data_clk;
  logic        read_clk;

  // core side
  logic        request_seen;
  logic [1:0]  settle;
  logic        armed;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        read_data_clk;

  // reset straight from hresetn, which is released synchronously, so that the core's state is known by the
  // third edge after the release, when the synchronized fabric reset lets transfers through
  bpp_sync u_core_ready_sync (
    .clk     (hclk),
    .rst_n   (hresetn),
    .data_in (core_rst_n),
    .data_out(core_ready)
  );

  bpp_sync u_acknowledge_sync (
    .clk     (hclk),
    .rst_n   (fabric_rst_n),
    .data_in (acknowledge),
    .data_out(acknowledge_seen)
  );

  // address phase decode
  always_comb begin
    mapped = 1'b0;
    if (ahb_haddr[11:8] == 4'h0) begin
      case (ahb_haddr[7:5])
        3'd0:    mapped = (ahb_haddr[4:2] != 3'd3);
        3'd2:    mapped = (ahb_haddr[4:2] <= 3'd5);
        3'd4:    mapped = 1'b1;
        3'd5:    mapped = 1'b1;
        3'd6:    mapped = 1'b1;
        3'd7:    mapped = 1'b1;
        default: mapped = 1'b0;
      endcase
    end
  end

  assign transfer     = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign rejected     = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | ~mapped | ~core_ready | ~fabric_rst_n;
  assign waiting      = pending | request;
  assign accept_direct   = ~error_first & ~waiting & transfer & ~rejected & ~ahb_hwrite & ~acknowledge_seen;
  assign accept_deferred = ~error_first & ~waiting & transfer & ~rejected & ~accept_direct;
  assign abandon      = waiting & ~core_ready;
  assign raise        = pending & core_ready & ~acknowledge_seen;
  assign complete     = request & core_ready & acknowledge_seen;

  // the response registers leave reset with the port, so a transfer offered while the synchronized fabric
  // reset is still low gets an ERROR instead of passing unseen; their reset values are the idle values
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      error_first   <= 1'b0;
    end else if (error_first) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b1;
      error_first   <= 1'b0;
    end else if (waiting) begin
      ahb_hreadyout <= complete;
      ahb_hresp     <= abandon;
      error_first   <= abandon;
    end else begin
      ahb_hreadyout <= ~transfer;
      ahb_hresp     <= transfer & rejected;
      error_first   <= transfer & rejected;
    end
  end

  // request level, raised once the previous acknowledge has fallen
  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (accept_direct | raise) begin
        request <= 1'b1;
      end else if (complete | abandon) begin
        request <= 1'b0;
      end
      if (accept_deferred) begin
        pending <= 1'b1;
      end else if (raise | abandon) begin
        pending <= 1'b0;
      end
    end
  end

  // held transfer, never reset so that a core reset cannot tear it
  always_ff @(posedge hclk) begin
    if (accept_direct | accept_deferred) begin
      held_address <= ahb_haddr[11:2];
      held_write   <= ahb_hwrite;
    end
  end

  bpp_clock_gate u_data_gate (
    .clk        (hclk),
    .enable     (raise),
    .scan_enable(scan_enable),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    held_data <= ahb_hwdata;
  end

  bpp_clock_gate u_read_gate (
    .clk        (hclk),
    .enable     (complete),
    .scan_enable(scan_enable),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ahb_hrdata <= read_data;
  end

  // core side
  bpp_sync u_request_sync (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .data_in (request),
    .data_out(request_seen)
  );

  // the guard arms only after the synchronizer has settled and shown the request low, so a request
  // left over from before a core reset is never taken
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle <= 2'b00;
      armed  <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] & ~request_seen) begin
        armed <= 1'b1;
      end
    end
  end

  assign register_access     = armed & request_seen & ~acknowledge;
  assign register_write      = held_write;
  assign register_address    = held_address;
  assign register_write_data = held_data;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (register_access) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  bpp_clock_gate u_read_data_gate (
    .clk        (clk),
    .enable     (register_access),
    .scan_enable(scan_enable),
    .gated_clk  (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= register_read_data;
  end

endmodule
