// dpd_est stand-in with an unknown read bus

module dpd_est (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_fwd_tdata,
  input  logic        s_fwd_tvalid,
  output logic        s_fwd_tready,
  input  logic [31:0] s_fb_tdata,
  input  logic        s_fb_tvalid,
  output logic        s_fb_tready,
  output logic [47:0] m_tap_tdata,
  output logic        m_tap_tvalid,
  output logic        m_tap_tlast,
  input  logic        m_tap_tready,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);
  logic ready;
  logic [31:0] read_data;

  // Take pairs and answer STATUS as a stopped core
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= 1'b1;

  assign s_fwd_tready = ready & s_fwd_tvalid & s_fb_tvalid;
  assign s_fb_tready = s_fwd_tready;
  assign m_tap_tdata = 48'h0;
  assign m_tap_tvalid = 1'b0;
  assign m_tap_tlast = 1'b0;
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;
  assign scan_out = 6'h0;

  // Leave the read data without a reset, so that it is unknown until the first read
  always_ff @(posedge hclk)
    if (hsel && hready && htrans[1] && !hwrite)
      read_data <= haddr == 8'h10 ? 32'h2 : 32'h0;

  assign hrdata = read_data;
endmodule
