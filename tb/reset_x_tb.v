`timescale 1ns/1ps

module reset_x_tb;
  localparam real CLK_PERIOD = 8.4746;
  localparam real HCLK_PERIOD = 20.0;
  localparam real SAMPLE_STEP = 0.25;
  localparam CONTROLS = 14;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;

  wire s_axis_tready;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire [31:0] m_axis_tdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [7:0] scan_out;

  bpp dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0000),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  wire [CONTROLS-1:0] controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, ahb_hreadyout,
                                  ahb_hresp, scan_out};

  function [8*16-1:0] control_name(input integer position);
    begin
      case (position)
        13: control_name = "s_axis_tready";
        12: control_name = "m_axis_tvalid";
        11: control_name = "m_axis_tlast";
        10: control_name = "m_axis_tuser";
        9: control_name = "ahb_hreadyout";
        8: control_name = "ahb_hresp";
        default: control_name = "scan_out";
      endcase
    end
  endfunction

  reg released = 1'b0;
  integer samples = 0;
  integer unknown = 0;
  reg [CONTROLS-1:0] reported = 0;
  integer position;

  // sampled between events so that a value settling within one time step is not counted
  always #(SAMPLE_STEP) if (released) begin
    samples = samples + 1;
    for (position = 0; position < CONTROLS; position = position + 1)
      if (controls[position] !== 1'b0 && controls[position] !== 1'b1) begin
        unknown = unknown + 1;
        if (!reported[position]) begin
          reported[position] = 1'b1;
          if (position < 8)
            $display("unknown: %0s[%0d] is %b at %0.3f ns", control_name(position), position, controls[position], $realtime);
          else
            $display("unknown: %0s is %b at %0.3f ns", control_name(position), controls[position], $realtime);
        end
      end
  end

  integer cycles;
  real minimum;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 640;

    // both resets for the longer minimum, 4 hclk + 4 clk periods, released just after a rising hclk edge
    minimum = 4 * HCLK_PERIOD + 4 * CLK_PERIOD;
    #(minimum);
    @(posedge hclk);
    #1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    released = 1'b1;
    $display("release: both resets at %0.3f ns", $realtime);

    repeat (cycles) @(posedge clk);
    #1;
    $display("outputs: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b ahb_hreadyout %b ahb_hresp %b scan_out %b",
             s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, ahb_hreadyout, ahb_hresp, scan_out);
    $display("four-state: %0d clk cycles after release, %0d samples, %0d unknown", cycles, samples, unknown);
    $finish;
  end
endmodule
