// dpd_est test mode and scan enable testbench

module dpd_est_test_mode_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import dpd_est_tb_pkg::*;

  localparam real HCLK_HIGH = 6.666;
  localparam real HCLK_LOW = 6.667;
  localparam real RESET_LENGTH = 8 * (HCLK_HIGH + HCLK_LOW);
  localparam int STATUS_POLLS = 200;
  localparam int SCAN_CYCLES = 100;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  real clk_period = 8.474;
  real last_clk_edge = 0.0;

  // Capture and tap streams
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

  // AHB-Lite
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

  // Test and scan
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [5:0] scan_in = 6'h0;
  logic [5:0] scan_out;

  string test_name = "";
  string cases_dir = "tests/cases";
  bit finishing = 0;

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

  always @(posedge clk) begin
    core_cycle++;
    last_clk_edge = $realtime;
  end

  // End the run
  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk)
    if (error_count != 0 && !finishing)
      finish_run();

  // Stop a run that hangs
  initial begin
    #2_000_000;
    report_error("watchdog: time limit reached");
    finish_run();
  end

  // Reset both domains at the minimum length, releasing rst_n away from a clk edge
  task automatic both_resets_pulse();
    real since;
    @(posedge hclk);
    #0.5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    u_sink.clear();
    #(RESET_LENGTH);
    since = $realtime - last_clk_edge;
    if (since < 1.0 || clk_period - since < 1.0)
      #2;
    rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  // Register access
  task automatic read_reg(input logic [7:0] addr, output logic [31:0] data, output int resp);
    int waits;
    u_ahb.read(addr, data, resp, waits);
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    int resp;
    read_reg(addr, data, resp);
    if (resp != RESP_OKAY)
      report_error($sformatf("%s: read of 0x%h did not end OKAY", what, addr));
    else if (data !== want)
      report_error($sformatf("%s: register 0x%h reads 0x%h, want 0x%h", what, addr, data, want));
    else
      note($sformatf("%s: 0x%h", what, data));
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    int resp;
    int waits;
    u_ahb.write(addr, data, resp, waits);
    if (resp != RESP_OKAY)
      report_error($sformatf("write of 0x%h to 0x%h did not end OKAY", data, addr));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] want, input string what);
    logic [31:0] status;
    int resp;
    for (int i = 0; i < STATUS_POLLS; i++) begin
      read_reg(ADDR_STATUS, status, resp);
      if (resp == RESP_OKAY && (status & mask) == want)
        return;
    end
    report_error($sformatf("%s: STATUS stayed 0x%h, waiting for 0x%h under mask 0x%h", what, status,
                           want, mask));
  endtask

  // Run window 0 of a case and compare it with the model
  task automatic run_first_window(input string name, input string what);
    if (!load_case(cases_dir, name))
      finish_run();
    write_reg(ADDR_CTRL, case_mu_shift);
    write_reg(ADDR_FLOOR, case_floor);
    wait_status(STATUS_BUSY | STATUS_CORE_RESET, 32'h0, "configuration sent");
    write_reg(ADDR_CMD, CMD_START);
    wait_status(STATUS_RUNNING | STATUS_STOPPED, STATUS_RUNNING, "START");
    u_sink.expect_window(0);
    u_source.feed_case(0, PAIRS);
    note($sformatf("%s: feeding window 0 of the %s case", what, name));
    wait (u_sink.streams_done >= 1);
    expect_reg(ADDR_ERRPOW, expected_errpow(0), $sformatf("%s: ERRPOW after window 0", what));
    expect_reg(ADDR_WINDOWS, 32'd1, $sformatf("%s: WINDOWS after window 0", what));
  endtask

  // Run a window with the core reset synchronizer bypassed
  // The uncorrelated case keeps the first amplitude small, where the solver's decisions
  // turn on the low bits of A, so it also checks the kept G values of the projection unit.
  task automatic test_test_mode();
    test_mode = 1'b1;
    both_resets_pulse();
    wait_status(32'hF, STATUS_STOPPED, "STATUS after reset in test mode");
    run_first_window("uncorrelated", "test mode");
  endtask

  // Open every clock gate through scan_en, then check that a reset brings the core back
  // The window counter loads on each edge that its gate passes, so WINDOWS counts them.
  task automatic test_scan_enable();
    both_resets_pulse();
    wait_status(32'hF, STATUS_STOPPED, "STATUS after reset");
    expect_reg(ADDR_WINDOWS, 32'h0, "WINDOWS before scan_en");
    @(negedge clk) scan_en = 1'b1;
    repeat (SCAN_CYCLES) @(negedge clk);
    scan_en = 1'b0;
    note($sformatf("scan_en high for %0d core cycles", SCAN_CYCLES));
    expect_reg(ADDR_WINDOWS, 32'(SCAN_CYCLES), "WINDOWS after scan_en");
    both_resets_pulse();
    wait_status(32'hF, STATUS_STOPPED, "STATUS after the reset that follows scan_en");
    expect_reg(ADDR_WINDOWS, 32'h0, "WINDOWS after the reset");
    run_first_window("workload", "after scan_en and a reset");
  endtask

  initial begin
    real hclk_offset;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    hclk_offset = 3.1;

    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(hclk_offset);
        forever begin
          hclk = 1'b1;
          #(HCLK_HIGH);
          hclk = 1'b0;
          #(HCLK_LOW);
        end
      end
    join_none

    note($sformatf("test %s, clk %0.3f ns", test_name, clk_period));

    // Assert both resets at power-on, before the first clock edge
    rst_n = 1'b0;
    hresetn = 1'b0;
    #1;
    case (test_name)
      "test_mode": test_test_mode();
      "scan_enable": test_scan_enable();
      default: report_error($sformatf("unknown test '%s'", test_name));
    endcase
    repeat (20) @(posedge clk);
    finish_run();
  end
endmodule
