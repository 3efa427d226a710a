// dpd_est four-state check after reset

module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import dpd_est_tb_pkg::*;

  localparam real CLK_PERIOD = 8.474;
  localparam real HCLK_HIGH = 6.666;
  localparam real HCLK_LOW = 6.667;
  localparam real RESET_LENGTH = 8 * (HCLK_HIGH + HCLK_LOW);
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic [31:0] s_fwd_tdata;
  logic s_fwd_tvalid;
  logic s_fwd_tready;
  logic [31:0] s_fb_tdata;
  logic s_fb_tvalid;
  logic s_fb_tready;
  logic [47:0] m_tap_tdata;
  logic m_tap_tvalid;
  logic m_tap_tlast;
  logic m_tap_tready;
  logic hsel;
  logic [7:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [5:0] scan_in = 6'h0;
  logic [5:0] scan_out;

  dpd_est dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_fwd_tdata(s_fwd_tdata),
    .s_fwd_tvalid(s_fwd_tvalid),
    .s_fwd_tready(s_fwd_tready),
    .s_fb_tdata(s_fb_tdata),
    .s_fb_tvalid(s_fb_tvalid),
    .s_fb_tready(s_fb_tready),
    .m_tap_tdata(m_tap_tdata),
    .m_tap_tvalid(m_tap_tvalid),
    .m_tap_tlast(m_tap_tlast),
    .m_tap_tready(m_tap_tready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp)
  );

  pair_source u_source (
    .clk(clk),
    .rst_n(rst_n),
    .fwd_tdata(s_fwd_tdata),
    .fwd_tvalid(s_fwd_tvalid),
    .fwd_tready(s_fwd_tready),
    .fb_tdata(s_fb_tdata),
    .fb_tvalid(s_fb_tvalid),
    .fb_tready(s_fb_tready)
  );

  tap_sink u_sink (
    .clk(clk),
    .rst_n(rst_n),
    .tdata(m_tap_tdata),
    .tvalid(m_tap_tvalid),
    .tlast(m_tap_tlast),
    .tready(m_tap_tready)
  );

  // Checks start once the matching reset has acted
  bit control_armed = 0;
  bit core_data_armed = 0;
  bit fabric_data_armed = 0;
  int unknown_count = 0;
  int core_samples = 0;
  int fabric_samples = 0;

  task automatic report_unknown(input string name, input logic [63:0] value);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT)
      $error("[%0.1f ns] %s is unknown: %b", $realtime, name, value);
  endtask

  always @(negedge clk) begin
    if (control_armed) begin
      core_samples++;
      if ($isunknown(s_fwd_tready))
        report_unknown("s_fwd_tready", 64'(s_fwd_tready));
      if ($isunknown(s_fb_tready))
        report_unknown("s_fb_tready", 64'(s_fb_tready));
      if ($isunknown(m_tap_tvalid))
        report_unknown("m_tap_tvalid", 64'(m_tap_tvalid));
      if ($isunknown(m_tap_tlast))
        report_unknown("m_tap_tlast", 64'(m_tap_tlast));
    end
    if (core_data_armed) begin
      if ($isunknown(m_tap_tdata))
        report_unknown("m_tap_tdata", 64'(m_tap_tdata));
      if ($isunknown(scan_out))
        report_unknown("scan_out", 64'(scan_out));
    end
  end

  always @(negedge hclk) begin
    if (control_armed) begin
      fabric_samples++;
      if ($isunknown(hreadyout))
        report_unknown("hreadyout", 64'(hreadyout));
      if ($isunknown(hresp))
        report_unknown("hresp", 64'(hresp));
    end
    if (fabric_data_armed && $isunknown(hrdata))
      report_unknown("hrdata", 64'(hrdata));
  end

  always @(posedge clk)
    core_cycle++;

  task automatic read_all();
    logic [31:0] data;
    int resp;
    int waits;
    for (int offset = 0; offset <= ADDR_LAST; offset += 4)
      u_ahb.read(8'(offset), data, resp, waits);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] want);
    logic [31:0] data;
    int resp;
    int waits;
    for (int i = 0; i < 200; i++) begin
      u_ahb.read(ADDR_STATUS, data, resp, waits);
      if ((data & mask) === want)
        return;
    end
    report_error($sformatf("STATUS 0x%h, waiting for 0x%h under mask 0x%h", data, want, mask));
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data);
    int resp;
    int waits;
    u_ahb.write(addr, data, resp, waits);
  endtask

  initial begin
    int windows;
    windows = 1;
    void'($value$plusargs("windows=%d", windows));
    fork
      forever begin
        #(CLK_PERIOD / 2.0);
        clk = ~clk;
      end
      begin
        #3.1;
        forever begin
          hclk = 1'b1;
          #(HCLK_HIGH);
          hclk = 1'b0;
          #(HCLK_LOW);
        end
      end
    join_none

    // Both resets at the minimum length
    note("xcheck: both resets");
    @(posedge hclk);
    #0.5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_LENGTH - 1.0);
    @(posedge hclk);
    #1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    control_armed = 1;
    core_data_armed = 1;
    fabric_data_armed = 1;

    note("xcheck: registers and configuration");
    wait_status(32'hF, STATUS_STOPPED);
    read_all();
    write(ADDR_CTRL, 32'h2);
    write(ADDR_FLOOR, 32'h200);
    write(ADDR_CMD, CMD_START);
    wait_status(STATUS_RUNNING, STATUS_RUNNING);

    note($sformatf("xcheck: filler pairs for %0d window%s", windows, windows == 1 ? "" : "s"));
    u_sink.stall_percent = 20;
    u_source.feed_filler(windows * PAIRS + 50);
    for (int w = 0; w < windows; w++)
      u_sink.expect_window(0);
    u_sink.compare = 0;
    while (u_sink.streams_done < windows && unknown_count == 0 && error_count == 0)
      @(posedge clk);
    read_all();

    note("xcheck: core reset alone, then fabric reset alone");
    rst_n = 1'b0;
    u_sink.clear();
    #(RESET_LENGTH);
    rst_n = 1'b1;
    wait_status(32'hF, STATUS_STOPPED);
    read_all();
    @(posedge hclk);
    #0.5;
    hresetn = 1'b0;
    #(RESET_LENGTH - 1.0);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    wait_status(32'hF, STATUS_STOPPED);
    read_all();

    note($sformatf("xcheck: %0d core and %0d fabric samples, %0d unknown", core_samples, fabric_samples,
                   unknown_count));
    if (unknown_count == 0 && error_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      if (error_count != 0)
        $error("%0d bench errors", error_count);
      $display("XCHECK FAIL");
    end
    $finish;
  end
endmodule
