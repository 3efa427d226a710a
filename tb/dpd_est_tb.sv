// dpd_est top-level testbench

module dpd_est_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import dpd_est_tb_pkg::*;

  localparam real HCLK_HIGH = 6.666;
  localparam real HCLK_LOW = 6.667;
  localparam real HCLK_PERIOD = HCLK_HIGH + HCLK_LOW;
  localparam real RESET_LENGTH = 8 * HCLK_PERIOD;
  localparam int STATUS_POLLS = 200;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  real clk_period = 8.474;
  real last_clk_edge = 0.0;
  real fabric_reset_time = 0.0;

  // Capture streams
  logic [31:0] s_fwd_tdata;
  logic s_fwd_tvalid;
  logic s_fwd_tready;
  logic [31:0] s_fb_tdata;
  logic s_fb_tvalid;
  logic s_fb_tready;

  // Tap stream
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

  // Run settings
  string test_name = "";
  string cases_dir = "tests/cases";
  int lanes = 0;
  logic [31:0] id_value;
  int unsigned seed = 1;
  string stage = "start";
  bit finishing = 0;
  real watchdog_deadline = 0.0;
  int windows_streamed = 0;
  int windows_checked = 0;
  int sweep_points = 20;
  int max_errors = 1;
  bit traffic_stop = 0;

  // Register patterns
  logic [31:0] rw_patterns [4] = '{32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0000_0000};
  logic [7:0] read_only [7] = '{ADDR_ID, ADDR_STATUS, ADDR_WINDOWS, ADDR_DROPS, ADDR_ERRPOW,
                                ADDR_TAP_I, ADDR_TAP_Q};
  logic [2:0] bad_sizes [4] = '{3'd0, 3'd1, 3'd3, 3'd7};
  int readback_high [2] = '{24, 31};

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
      $display("stopped in stage '%s' after %0d errors", stage, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop at the first error unless +max_errors asks for more
  always @(posedge clk)
    if (error_count >= max_errors && !finishing)
      finish_run();

  // Stop a run that hangs
  initial begin
    forever begin
      #10000;
      if (watchdog_deadline > 0.0 && $realtime > watchdog_deadline) begin
        report_error($sformatf("watchdog: time limit reached in stage '%s'", stage));
        finish_run();
      end
    end
  end

  task automatic set_watchdog(input real microseconds);
    watchdog_deadline = $realtime + microseconds * 1000.0;
  endtask

  task automatic set_stage(input string name);
    stage = name;
    note(name);
  endtask

  // Reset tasks

  // Release rst_n at least 1 ns away from a rising clk edge
  task automatic release_core_reset();
    real since;
    since = $realtime - last_clk_edge;
    if (since < 1.0 || clk_period - since < 1.0)
      #2;
    rst_n = 1'b1;
  endtask

  // Check the control outputs once a clk edge has passed in the core reset
  task automatic check_core_outputs_in_reset(input string when);
    @(posedge clk);
    #1;
    if (!rst_n && (m_tap_tvalid !== 1'b0 || m_tap_tlast !== 1'b0 || s_fwd_tready !== 1'b0
                   || s_fb_tready !== 1'b0))
      report_error($sformatf("%s: tap tvalid %b tlast %b, capture tready %b %b", when, m_tap_tvalid,
                             m_tap_tlast, s_fwd_tready, s_fb_tready));
  endtask

  task automatic wait_until(input real time_ns);
    if ($realtime < time_ns)
      #(time_ns - $realtime);
  endtask

  task automatic core_reset_pulse();
    real asserted;
    rst_n = 1'b0;
    asserted = $realtime;
    u_sink.clear();
    note("core reset asserted");
    check_core_outputs_in_reset("in the core reset");
    wait_until(asserted + RESET_LENGTH);
    release_core_reset();
    note("core reset released");
    #0.5;
    check_core_outputs_reset("after the core reset");
  endtask

  task automatic assert_fabric_reset();
    hresetn = 1'b0;
    fabric_reset_time = $realtime;
    note("fabric reset asserted");
  endtask

  // Release hresetn just after the first hclk edge that ends the minimum length
  task automatic release_fabric_reset();
    wait_until(fabric_reset_time + RESET_LENGTH - 1.0);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    note("fabric reset released");
  endtask

  task automatic fabric_reset_pulse();
    assert_fabric_reset();
    release_fabric_reset();
  endtask

  // Release hresetn with a transfer in the very first cycle after it rises
  task automatic release_fabric_reset_with(input logic [7:0] addr, input logic write,
                                           input logic [31:0] wdata, output logic [31:0] rdata,
                                           output int resp);
    int waits;
    wait_until(fabric_reset_time + RESET_LENGTH - 1.0);
    fork
      release_fabric_reset();
      u_ahb.transfer(addr, write, wdata, 3'd2, 1'b1, rdata, resp, waits);
    join
  endtask

  task automatic check_core_outputs_reset(input string when);
    if (m_tap_tvalid !== 1'b0 || m_tap_tlast !== 1'b0 || m_tap_tdata !== 48'h0)
      report_error($sformatf("%s: tap outputs tvalid %b tlast %b tdata 0x%h, want all 0", when,
                             m_tap_tvalid, m_tap_tlast, m_tap_tdata));
    if (s_fwd_tready !== 1'b0 || s_fb_tready !== 1'b0)
      report_error($sformatf("%s: capture tready %b %b, want 0", when, s_fwd_tready, s_fb_tready));
  endtask

  task automatic check_fabric_outputs_reset(input string when);
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0)
      report_error($sformatf("%s: hreadyout %b hresp %b hrdata 0x%h, want 1, 0, 0", when, hreadyout,
                             hresp, hrdata));
  endtask

  // Reset both domains at the minimum length from any state
  task automatic both_resets_pulse();
    @(posedge hclk);
    #0.5;
    rst_n = 1'b0;
    u_sink.clear();
    assert_fabric_reset();
    check_core_outputs_in_reset("in both resets");
    wait_until(fabric_reset_time + RESET_LENGTH);
    release_core_reset();
    release_fabric_reset();
    #1;
    check_core_outputs_reset("after both resets");
    check_fabric_outputs_reset("after both resets");
    windows_streamed = 0;
  endtask

  // Register access

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] data, output int resp);
    int waits;
    u_ahb.read(addr, data, resp, waits);
    if (resp == RESP_OKAY && !is_core_register(addr) && waits != 0)
      report_error($sformatf("read of 0x%h took %0d wait states, want none", addr, waits));
    if (resp == RESP_OKAY && is_core_register(addr) && (waits < 1 || waits > 40))
      report_error($sformatf("core read of 0x%h took %0d wait states, want 1 to 40", addr, waits));
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    int resp;
    read_reg(addr, data, resp);
    if (resp != RESP_OKAY)
      report_error($sformatf("%s: read of 0x%h ended %0s", what, addr, resp_name(resp)));
    else if (data !== want)
      report_error($sformatf("%s: register 0x%h reads 0x%h, want 0x%h", what, addr, data, want));
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    int resp;
    int waits;
    u_ahb.write(addr, data, resp, waits);
    if (resp != RESP_OKAY)
      report_error($sformatf("write of 0x%h to 0x%h ended %0s", data, addr, resp_name(resp)));
    if (addr != ADDR_CTRL && addr != ADDR_FLOOR && addr != ADDR_CMD && waits != 0)
      report_error($sformatf("write to 0x%h took %0d wait states, want none", addr, waits));
  endtask

  function automatic string resp_name(int resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      default: return "aborted";
    endcase
  endfunction

  // Poll STATUS until the masked bits read want
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] want, input string what,
                             output logic [31:0] status);
    int resp;
    for (int i = 0; i < STATUS_POLLS; i++) begin
      read_reg(ADDR_STATUS, status, resp);
      if (resp != RESP_OKAY) begin
        report_error($sformatf("%s: STATUS read ended %0s", what, resp_name(resp)));
        return;
      end
      if (status[31:4] != 0) begin
        report_error($sformatf("%s: STATUS 0x%h has bits above 3", what, status));
        return;
      end
      if ((status & mask) == want)
        return;
    end
    report_error($sformatf("%s: STATUS stayed 0x%h, waiting for 0x%h under mask 0x%h", what, status,
                           want, mask));
  endtask

  task automatic wait_idle_stopped(input string what);
    logic [31:0] status;
    wait_status(32'hF, STATUS_STOPPED, what, status);
  endtask

  task automatic wait_not_busy(input string what);
    logic [31:0] status;
    wait_status(STATUS_BUSY | STATUS_CORE_RESET, 32'h0, what, status);
  endtask

  task automatic configure(input logic [31:0] mu_shift, input logic [31:0] floor);
    write_reg(ADDR_CTRL, mu_shift);
    write_reg(ADDR_FLOOR, floor);
    wait_not_busy("configuration sent");
  endtask

  task automatic command(input logic [31:0] bits);
    write_reg(ADDR_CMD, bits);
    wait_not_busy($sformatf("command 0x%0h sent", bits));
  endtask

  task automatic start_core();
    logic [31:0] status;
    write_reg(ADDR_CMD, CMD_START);
    wait_status(STATUS_RUNNING | STATUS_STOPPED, STATUS_RUNNING, "START", status);
  endtask

  task automatic stop_core();
    logic [31:0] status;
    write_reg(ADDR_CMD, CMD_STOP);
    wait_status(STATUS_RUNNING | STATUS_STOPPED | STATUS_BUSY, STATUS_STOPPED, "STOP", status);
  endtask

  // Configure for the loaded case and start the core
  task automatic start_case();
    configure(case_mu_shift, case_floor);
    if (case_flags[0])
      command(CMD_TAP_INIT);
    start_core();
  endtask

  task automatic load(input string name);
    if (!load_case(cases_dir, name))
      finish_run();
  endtask

  // Windows

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_source_idle();
    while (!u_source.idle())
      @(posedge clk);
  endtask

  // Check the registers that follow a streamed window
  task automatic check_window_registers(input int window);
    expect_reg(ADDR_ERRPOW, expected_errpow(window), $sformatf("ERRPOW after window %0d", window));
    windows_streamed++;
    expect_reg(ADDR_WINDOWS, windows_streamed, $sformatf("WINDOWS after window %0d", window));
    windows_checked++;
  endtask

  // Feed and check windows first to first + count - 1 of the loaded case. The first two
  // go back to back, and every later one waits for the first beat of the window two
  // before it, so that no pair is dropped.
  task automatic run_windows(input int first, input int count);
    int base;
    base = u_sink.streams_done;
    for (int k = 0; k < count; k++)
      u_sink.expect_window(first + k);
    fork
      begin
        for (int k = 0; k < count; k++) begin
          if (k >= 2)
            wait (u_sink.streams_started >= base + k - 1);
          u_source.feed_case((first + k) * PAIRS, PAIRS);
          note($sformatf("feeding window %0d", first + k));
        end
      end
      begin
        for (int k = 0; k < count; k++) begin
          wait (u_sink.streams_done >= base + k + 1);
          check_window_registers(first + k);
        end
      end
    join
  endtask

  // Count core cycles from the last pair of a window to its first beat
  function automatic longint window_cycles(input int window, input int stream);
    return longint'(u_sink.first_beat_cycle[stream]) - longint'(u_source.last_pair_cycle[window]);
  endfunction

  // Read every tap back and compare with the model's unconverted taps
  task automatic check_readback(input int window, input bit identity);
    logic [47:0] want;
    for (int tap = 0; tap < TAPS; tap++) begin
      want = identity ? (tap == 0 ? IDENTITY_TAP0 : 48'h0) : expected_wtap(window, tap);
      write_reg(ADDR_TAP_SEL, tap);
      expect_reg(ADDR_TAP_I, sign_extend24(want[23:0]), $sformatf("TAP_I of tap %0d", tap));
      expect_reg(ADDR_TAP_Q, sign_extend24(want[47:24]), $sformatf("TAP_Q of tap %0d", tap));
    end
    foreach (readback_high[i]) begin
      write_reg(ADDR_TAP_SEL, readback_high[i]);
      expect_reg(ADDR_TAP_I, 32'h0, $sformatf("TAP_I of index %0d", readback_high[i]));
      expect_reg(ADDR_TAP_Q, 32'h0, $sformatf("TAP_Q of index %0d", readback_high[i]));
    end
    note(identity ? "readback: identity taps" : $sformatf("readback: taps after window %0d match", window));
  endtask

  // Run a whole case and check the readback after STOP
  task automatic run_case(input string name, input bit readback);
    load(name);
    set_watchdog((case_windows + 2) * 1024.0 * 48.0 * clk_period / 1000.0 + 200.0);
    set_stage($sformatf("case %s: configure and start", name));
    start_case();
    set_stage($sformatf("case %s: windows", name));
    run_windows(0, case_windows);
    expect_reg(ADDR_DROPS, 32'h0, "DROPS after the case");
    if (readback) begin
      set_stage($sformatf("case %s: stop and read the taps back", name));
      stop_core();
      check_readback(case_windows - 1, 0);
    end
  endtask

  // Tests

  task automatic test_workload();
    longint cycles;
    longint worst;
    int base;
    int bound;
    load("workload");
    set_watchdog((case_windows + 2) * 1024.0 * 48.0 * clk_period / 1000.0 + 200.0);
    set_stage("workload: configure and start");
    start_case();
    set_stage("workload: windows");
    base = u_sink.streams_done;
    run_windows(0, case_windows);
    expect_reg(ADDR_DROPS, 32'h0, "DROPS after the workload");

    // Measure the window time where the estimator was idle
    worst = -1;
    for (int w = 0; w < case_windows; w++) begin
      if (w == 0 || u_source.last_pair_cycle[w] > u_sink.last_beat_cycle[base + w - 1]) begin
        cycles = window_cycles(w, base + w);
        note($sformatf("window %0d: %0d core cycles from its last pair to its first beat", w, cycles));
        if (cycles > worst)
          worst = cycles;
      end
    end
    bound = window_bound(lanes);
    $display("FIGURE window_cycles %0d", worst);
    $display("FIGURE lanes %0d", lanes);
    if (worst < 0 || worst > bound)
      report_error($sformatf("window time %0d cycles, bound 1024*(24/%0d+16)+328 = %0d", worst, lanes,
                             bound));
    else
      note($sformatf("window time %0d cycles within %0d", worst, bound));
  endtask

  // Check every register, its access, errors and wait states
  task automatic test_registers();
    logic [31:0] data;
    int resp;
    int waits;
    logic [7:0] addr;
    set_watchdog(400.0);

    set_stage("registers: reset values");
    wait_idle_stopped("STATUS after reset");
    expect_reg(ADDR_ID, id_value, "ID");
    expect_reg(ADDR_CTRL, CTRL_DEFAULT, "CTRL reset value");
    expect_reg(ADDR_FLOOR, FLOOR_DEFAULT, "FLOOR reset value");
    expect_reg(ADDR_CMD, 32'h0, "CMD reads 0");
    expect_reg(ADDR_STATUS, STATUS_STOPPED, "STATUS reset value");
    expect_reg(ADDR_WINDOWS, 32'h0, "WINDOWS reset value");
    expect_reg(ADDR_DROPS, 32'h0, "DROPS reset value");
    expect_reg(ADDR_ERRPOW, 32'h0, "ERRPOW reset value");
    expect_reg(ADDR_TAP_SEL, 32'h0, "TAP_SEL reset value");
    expect_reg(ADDR_TAP_Q, 32'h0, "TAP_Q before any TAP_I read");
    expect_reg(ADDR_TAP_I, sign_extend24(IDENTITY_TAP0[23:0]), "TAP_I of tap 0 after reset");
    expect_reg(ADDR_TAP_Q, 32'h0, "TAP_Q of tap 0 after reset");

    set_stage("registers: read-write fields");
    foreach (rw_patterns[i]) begin
      write_reg(ADDR_CTRL, rw_patterns[i]);
      expect_reg(ADDR_CTRL, rw_patterns[i] & CTRL_MASK, "CTRL read-back");
      write_reg(ADDR_FLOOR, rw_patterns[i]);
      expect_reg(ADDR_FLOOR, rw_patterns[i] & FLOOR_MASK, "FLOOR read-back");
      write_reg(ADDR_TAP_SEL, rw_patterns[i]);
      expect_reg(ADDR_TAP_SEL, rw_patterns[i] & TAP_SEL_MASK, "TAP_SEL read-back");
    end
    wait_not_busy("after read-back");

    // Hold a message behind one in flight
    set_stage("registers: message wait states");
    u_ahb.burst_request[0] = '{addr: ADDR_CTRL, write: 1'b1, size: 3'd2, wdata: 32'h3, sel: 1'b1,
                               other_waits: 0};
    u_ahb.burst_request[1] = '{addr: ADDR_FLOOR, write: 1'b1, size: 3'd2, wdata: 32'h123, sel: 1'b1,
                               other_waits: 0};
    u_ahb.burst_request[2] = '{addr: ADDR_STATUS, write: 1'b0, size: 3'd2, wdata: 32'h0, sel: 1'b1,
                               other_waits: 0};
    u_ahb.run_burst(3);
    if (u_ahb.burst_result[0].resp != RESP_OKAY || u_ahb.burst_result[0].waits != 0)
      report_error($sformatf("CTRL write with no message in flight: %0s after %0d wait states",
                             resp_name(u_ahb.burst_result[0].resp), u_ahb.burst_result[0].waits));
    if (u_ahb.burst_result[1].resp != RESP_OKAY || u_ahb.burst_result[1].waits == 0)
      report_error($sformatf("FLOOR write right behind a CTRL write: %0s after %0d wait states, want some",
                             resp_name(u_ahb.burst_result[1].resp), u_ahb.burst_result[1].waits));
    if ((u_ahb.burst_result[2].rdata & STATUS_BUSY) == 0)
      report_error($sformatf("STATUS 0x%h right behind a FLOOR write, want BUSY", u_ahb.burst_result[2].rdata));
    wait_not_busy("after two messages");
    u_ahb.write(ADDR_CTRL, 32'h5, resp, waits);
    if (resp != RESP_OKAY || waits != 0)
      report_error($sformatf("CTRL write with no message in flight: %0s after %0d wait states",
                             resp_name(resp), waits));
    wait_not_busy("after CTRL");
    expect_reg(ADDR_CTRL, 32'h5, "CTRL after waits");
    expect_reg(ADDR_FLOOR, 32'h123, "FLOOR after waits");

    set_stage("registers: read-only registers ignore writes");
    foreach (read_only[i]) begin
      u_ahb.write(read_only[i], 32'hFFFF_FFFF, resp, waits);
      if (resp != RESP_OKAY || waits != 0)
        report_error($sformatf("write to read-only 0x%h: %0s after %0d wait states, want OKAY at once",
                               read_only[i], resp_name(resp), waits));
    end
    write_reg(ADDR_CMD, 32'h0);
    wait_not_busy("after a CMD write of 0");
    expect_reg(ADDR_ID, id_value, "ID after a write");
    expect_reg(ADDR_STATUS, STATUS_STOPPED, "STATUS after a write");
    expect_reg(ADDR_WINDOWS, 32'h0, "WINDOWS after a write");
    expect_reg(ADDR_DROPS, 32'h0, "DROPS after a write");
    expect_reg(ADDR_ERRPOW, 32'h0, "ERRPOW after a write");
    expect_reg(ADDR_CMD, 32'h0, "CMD after a write");
    write_reg(ADDR_TAP_SEL, 32'h0);
    expect_reg(ADDR_TAP_Q, 32'h0, "TAP_Q after a write");
    expect_reg(ADDR_TAP_I, sign_extend24(IDENTITY_TAP0[23:0]), "TAP_I after a write");

    // Access every unmapped word both ways
    set_stage("registers: unmapped addresses");
    write_reg(ADDR_TAP_SEL, 32'h7);
    for (int offset = ADDR_LAST + 4; offset < 256; offset += 4) begin
      addr = offset;
      u_ahb.read(addr, data, resp, waits);
      if (resp != RESP_ERROR)
        report_error($sformatf("read of unmapped 0x%h ended %0s", addr, resp_name(resp)));
      u_ahb.write(addr, 32'hFFFF_FFFF, resp, waits);
      if (resp != RESP_ERROR)
        report_error($sformatf("write to unmapped 0x%h ended %0s", addr, resp_name(resp)));
    end
    expect_reg(ADDR_CTRL, 32'h5, "CTRL after unmapped writes");
    expect_reg(ADDR_FLOOR, 32'h123, "FLOOR after unmapped writes");
    expect_reg(ADDR_TAP_SEL, 32'h7, "TAP_SEL after unmapped writes");
    wait_idle_stopped("STATUS after unmapped writes");

    set_stage("registers: sizes and alignment");
    foreach (bad_sizes[i]) begin
      u_ahb.transfer(ADDR_CTRL, 1'b1, 32'hFFFF_FFFF, bad_sizes[i], 1'b1, data, resp, waits);
      if (resp != RESP_ERROR)
        report_error($sformatf("write of size %0d to CTRL ended %0s", bad_sizes[i], resp_name(resp)));
      u_ahb.transfer(ADDR_TAP_SEL, 1'b0, 32'h0, bad_sizes[i], 1'b1, data, resp, waits);
      if (resp != RESP_ERROR)
        report_error($sformatf("read of size %0d from TAP_SEL ended %0s", bad_sizes[i], resp_name(resp)));
    end
    for (int low = 1; low < 4; low++) begin
      u_ahb.transfer(ADDR_TAP_SEL | low, 1'b1, 32'h1F, 3'd2, 1'b1, data, resp, waits);
      if (resp != RESP_ERROR)
        report_error($sformatf("unaligned write to 0x%h ended %0s", ADDR_TAP_SEL | low, resp_name(resp)));
      u_ahb.transfer(ADDR_ID | low, 1'b0, 32'h0, 3'd2, 1'b1, data, resp, waits);
      if (resp != RESP_ERROR)
        report_error($sformatf("unaligned read of 0x%h ended %0s", ADDR_ID | low, resp_name(resp)));
    end
    expect_reg(ADDR_CTRL, 32'h5, "CTRL after bad sizes");
    expect_reg(ADDR_TAP_SEL, 32'h7, "TAP_SEL after unaligned writes");
    wait_idle_stopped("STATUS after bad sizes");

    // Send transfers to another slave and behind its wait states
    set_stage("registers: other slaves and pipelining");
    u_ahb.transfer(ADDR_TAP_SEL, 1'b1, 32'h1E, 3'd2, 1'b0, data, resp, waits);
    expect_reg(ADDR_TAP_SEL, 32'h7, "TAP_SEL after a write to another slave");
    u_ahb.burst_request[0] = '{addr: ADDR_TAP_SEL, write: 1'b1, size: 3'd2, wdata: 32'h1C, sel: 1'b0,
                               other_waits: 3};
    u_ahb.burst_request[1] = '{addr: ADDR_TAP_SEL, write: 1'b1, size: 3'd2, wdata: 32'h3, sel: 1'b1,
                               other_waits: 0};
    u_ahb.burst_request[2] = '{addr: ADDR_TAP_SEL, write: 1'b0, size: 3'd2, wdata: 32'h0, sel: 1'b1,
                               other_waits: 0};
    u_ahb.burst_request[3] = '{addr: ADDR_ID, write: 1'b0, size: 3'd2, wdata: 32'h0, sel: 1'b1,
                               other_waits: 0};
    u_ahb.run_burst(4);
    if (u_ahb.burst_result[1].resp != RESP_OKAY || u_ahb.burst_result[2].resp != RESP_OKAY
        || u_ahb.burst_result[2].rdata !== 32'h3 || u_ahb.burst_result[3].rdata !== id_value)
      report_error($sformatf("pipelined TAP_SEL write and reads behind a waiting slave: read 0x%h and 0x%h",
                             u_ahb.burst_result[2].rdata, u_ahb.burst_result[3].rdata));
    u_ahb.burst_request[0] = '{addr: 8'h40, write: 1'b0, size: 3'd2, wdata: 32'h0, sel: 1'b1,
                               other_waits: 0};
    u_ahb.burst_request[1] = '{addr: ADDR_CTRL, write: 1'b1, size: 3'd2, wdata: 32'h9, sel: 1'b1,
                               other_waits: 0};
    u_ahb.burst_request[2] = '{addr: ADDR_CTRL, write: 1'b0, size: 3'd2, wdata: 32'h0, sel: 1'b1,
                               other_waits: 0};
    u_ahb.burst_request[3] = '{addr: ADDR_TAP_SEL, write: 1'b0, size: 3'd0, wdata: 32'h0, sel: 1'b1,
                               other_waits: 0};
    u_ahb.run_burst(4);
    if (u_ahb.burst_result[0].resp != RESP_ERROR || u_ahb.burst_result[1].resp != RESP_OKAY
        || u_ahb.burst_result[2].resp != RESP_OKAY || u_ahb.burst_result[2].rdata !== 32'h9
        || u_ahb.burst_result[3].resp != RESP_ERROR)
      report_error($sformatf("pipelined ERROR, CTRL write, CTRL read, byte read: %0s %0s %0s (0x%h) %0s",
                             resp_name(u_ahb.burst_result[0].resp), resp_name(u_ahb.burst_result[1].resp),
                             resp_name(u_ahb.burst_result[2].resp), u_ahb.burst_result[2].rdata,
                             resp_name(u_ahb.burst_result[3].resp)));
    wait_not_busy("after pipelined transfers");

    // Access in the first cycle after hresetn rises
    set_stage("registers: first cycle after the fabric reset");
    write_reg(ADDR_FLOOR, 32'h777);
    wait_not_busy("FLOOR before the fabric reset");
    @(posedge hclk);
    #0.5;
    assert_fabric_reset();
    u_ahb.idle_cycles(2);
    check_fabric_outputs_reset("in the fabric reset");
    release_fabric_reset_with(ADDR_TAP_SEL, 1'b1, 32'h11, data, resp);
    if (resp != RESP_OKAY)
      report_error($sformatf("TAP_SEL write in the first cycle after hresetn ended %0s", resp_name(resp)));
    expect_reg(ADDR_TAP_SEL, 32'h11, "TAP_SEL written in the first cycle after hresetn");
    expect_reg(ADDR_CTRL, CTRL_DEFAULT, "CTRL after the fabric reset");
    expect_reg(ADDR_FLOOR, FLOOR_DEFAULT, "FLOOR after the fabric reset");
    wait_idle_stopped("STATUS after the fabric reset");

    @(posedge hclk);
    #0.5;
    assert_fabric_reset();
    release_fabric_reset_with(ADDR_ID, 1'b0, 32'h0, data, resp);
    if (resp != RESP_OKAY || data !== id_value)
      report_error($sformatf("ID read in the first cycle after hresetn: %0s 0x%h", resp_name(resp), data));

    @(posedge hclk);
    #0.5;
    assert_fabric_reset();
    release_fabric_reset_with(ADDR_CTRL, 1'b1, 32'h6, data, resp);
    if (resp != RESP_OKAY)
      report_error($sformatf("CTRL write in the first cycle after hresetn ended %0s", resp_name(resp)));
    wait_not_busy("after CTRL in the first cycle");
    expect_reg(ADDR_CTRL, 32'h6, "CTRL written in the first cycle after hresetn");
    expect_reg(ADDR_TAP_SEL, 32'h0, "TAP_SEL after the fabric reset");
    wait_idle_stopped("STATUS at the end");
  endtask

  // A core reset at the minimum length with reads around it. A core read issued as the
  // reset starts must end with ERROR. The read in the first cycle after rst_n rises may
  // find the core still in reset.
  task automatic core_reset_with_reads(input logic [31:0] ctrl);
    logic [31:0] data;
    logic [31:0] status;
    int resp;
    int waits;
    fork
      core_reset_pulse();
      begin
        read_reg(ADDR_WINDOWS, data, resp);
        if (resp != RESP_ERROR)
          report_error($sformatf("WINDOWS read as the core reset starts ended %0s (0x%h), want ERROR",
                                 resp_name(resp), data));
        if (rst_n)
          note("warning: the WINDOWS read outlasted the core reset, so the next read is late");
        wait (rst_n);
        u_ahb.read(ADDR_WINDOWS, data, resp, waits);
        if (resp == RESP_OKAY && data !== 32'h0)
          report_error($sformatf("WINDOWS read in the first cycle after rst_n: 0x%h, want 0 or ERROR", data));
        note($sformatf("WINDOWS read in the first cycle after rst_n ended %0s", resp_name(resp)));
        expect_reg(ADDR_CTRL, ctrl, "CTRL kept through the core reset");
        for (int i = 0; i < STATUS_POLLS; i++) begin
          read_reg(ADDR_STATUS, status, resp);
          if (status & STATUS_RUNNING)
            report_error($sformatf("STATUS 0x%h shows RUNNING after the core reset", status));
          if (!(status & STATUS_CORE_RESET))
            break;
        end
      end
    join
  endtask

  // Reset the core alone with capture and the tap stream running
  task automatic test_core_reset();
    load("workload");
    set_watchdog(4 * 1024.0 * 48.0 * clk_period / 1000.0 + 200.0);
    if (case_mu_shift == CTRL_DEFAULT && case_floor == FLOOR_DEFAULT)
      note("warning: the case uses the default configuration, so a lost resend goes unseen");

    set_stage("core_reset: window 0, then hold its stream at beat 5");
    start_case();
    write_reg(ADDR_TAP_SEL, 32'h5);
    u_sink.hold_stream = u_sink.streams_done;
    u_sink.hold_beat = 5;
    u_sink.hold_cycles = 100000;
    u_sink.expect_window(0);
    u_source.feed_case(0, PAIRS);
    u_source.feed_case(PAIRS, PAIRS);
    u_source.feed_filler(100000);
    while (!(m_tap_tvalid && u_sink.beat == 5 && !m_tap_tready))
      @(negedge clk);
    wait_clk(40);
    @(negedge clk);
    #1;

    set_stage("core_reset: rst_n alone in mid-traffic");
    if (!(s_fwd_tready && m_tap_tvalid))
      report_error("capture or tap stream not running when the core reset starts");
    core_reset_with_reads(case_mu_shift);
    u_sink.hold_stream = -1;
    expect_reg(ADDR_FLOOR, case_floor, "FLOOR kept through the core reset");
    expect_reg(ADDR_TAP_SEL, 32'h5, "TAP_SEL kept through the core reset");
    wait_idle_stopped("STATUS after the core reset");
    expect_reg(ADDR_DROPS, 32'h0, "DROPS after the core reset");
    expect_reg(ADDR_WINDOWS, 32'h0, "WINDOWS after the core reset");
    expect_reg(ADDR_ERRPOW, 32'h0, "ERRPOW after the core reset");
    windows_streamed = 0;

    // Run window 0 on the resent configuration
    set_stage("core_reset: window 0 on the resent configuration");
    u_source.flush();
    wait_source_idle();
    if (u_sink.streams_started != 0)
      report_error("tap stream continued after the core reset");
    start_core();
    run_windows(0, 1);
  endtask

  // Reset the fabric alone while the core captures, estimates and streams
  task automatic test_fabric_reset();
    logic [31:0] data;
    logic [31:0] status;
    int resp;
    int waits;
    load("workload");
    set_watchdog(4 * 1024.0 * 48.0 * clk_period / 1000.0 + 200.0);

    set_stage("fabric_reset: start windows 0 and 1");
    start_case();
    write_reg(ADDR_TAP_SEL, 32'h9);
    u_sink.stall_percent = 20;
    u_sink.hold_stream = 0;
    u_sink.hold_beat = 10;
    u_sink.hold_cycles = 400;
    fork
      run_windows(0, 2);
      begin
        // Reset the fabric in mid-capture with a read in flight
        while (u_source.accepted < PAIRS + 300)
          @(posedge clk);
        set_stage("fabric_reset: hresetn alone in mid-capture");
        fork
          begin
            u_ahb.read(ADDR_DROPS, data, resp, waits);
            if (resp == RESP_OKAY && data !== 32'h0)
              report_error($sformatf("DROPS read cut by the fabric reset: 0x%h", data));
          end
          begin
            @(posedge hclk);
            #3.1;
            fabric_reset_pulse();
          end
        join
        check_fabric_outputs_reset("after the fabric reset");
        expect_reg(ADDR_CTRL, CTRL_DEFAULT, "CTRL after the fabric reset");
        expect_reg(ADDR_FLOOR, FLOOR_DEFAULT, "FLOOR after the fabric reset");
        expect_reg(ADDR_TAP_SEL, 32'h0, "TAP_SEL after the fabric reset");
        expect_reg(ADDR_TAP_Q, 32'h0, "TAP_Q after the fabric reset");
        wait_status(STATUS_RUNNING | STATUS_STOPPED | STATUS_CORE_RESET, STATUS_RUNNING,
                    "core still running after the fabric reset", status);
        expect_reg(ADDR_WINDOWS, 32'h0, "WINDOWS during window 0");

        // Restore the configuration before window 1 starts
        configure(case_mu_shift, case_floor);
        wait (u_sink.streams_started >= 1);

        // Reset the fabric again during the held stream
        while (!(u_sink.beat == 10 && m_tap_tvalid && !m_tap_tready))
          @(negedge clk);
        set_stage("fabric_reset: hresetn alone during the tap stream");
        assert_fabric_reset();
        release_fabric_reset_with(ADDR_ID, 1'b0, 32'h0, data, resp);
        if (resp != RESP_OKAY || data !== id_value)
          report_error($sformatf("ID read in the first cycle after hresetn: %0s 0x%h", resp_name(resp),
                                 data));
        configure(case_mu_shift, case_floor);
      end
    join
    expect_reg(ADDR_DROPS, 32'h0, "DROPS at the end");
  endtask

  // Drive register traffic of every kind until traffic_stop is set
  task automatic random_traffic();
    logic [31:0] data;
    int resp;
    int waits;
    logic [7:0] addr;
    while (!traffic_stop) begin
      addr = 8'(random_below(16) * 4);
      case (random_below(6))
        0: u_ahb.write(ADDR_CTRL, random_word(), resp, waits);
        1: u_ahb.write(ADDR_FLOOR, random_word(), resp, waits);
        2: u_ahb.write(ADDR_CMD, random_below(8), resp, waits);
        3: u_ahb.write(ADDR_TAP_SEL, random_word(), resp, waits);
        4: u_ahb.read(addr, data, resp, waits);
        default: u_ahb.idle_cycles(random_below(20));
      endcase
    end
  endtask

  // Reset both domains together after random traffic
  task automatic test_both_resets();
    load("smallsig");
    set_watchdog(3 * 1024.0 * 48.0 * clk_period / 1000.0 + 300.0);

    set_stage("both_resets: random traffic");
    u_sink.stall_percent = 30;
    u_source.skew_max = 2;
    u_source.feed_filler(2500 + random_below(1000));
    traffic_stop = 0;
    fork
      random_traffic();
      begin
        #(5000.0 + random_below(20000));
        u_source.flush();
        set_stage("both_resets: assert both resets");
        rst_n = 1'b0;
        u_sink.clear();
        assert_fabric_reset();
        traffic_stop = 1;
        check_core_outputs_in_reset("in both resets");
        wait_until(fabric_reset_time + RESET_LENGTH);
        release_core_reset();
        release_fabric_reset();
        #1;
        check_core_outputs_reset("after both resets");
        check_fabric_outputs_reset("after both resets");
      end
    join
    windows_streamed = 0;
    u_source.skew_max = 0;
    u_sink.stall_percent = 0;

    set_stage("both_resets: registers at their defaults");
    wait_idle_stopped("STATUS after both resets");
    expect_reg(ADDR_CTRL, CTRL_DEFAULT, "CTRL after both resets");
    expect_reg(ADDR_FLOOR, FLOOR_DEFAULT, "FLOOR after both resets");
    expect_reg(ADDR_TAP_SEL, 32'h0, "TAP_SEL after both resets");
    expect_reg(ADDR_WINDOWS, 32'h0, "WINDOWS after both resets");
    expect_reg(ADDR_DROPS, 32'h0, "DROPS after both resets");
    expect_reg(ADDR_ERRPOW, 32'h0, "ERRPOW after both resets");
    expect_reg(ADDR_TAP_I, sign_extend24(IDENTITY_TAP0[23:0]), "TAP_I of tap 0 after both resets");
    wait_source_idle();
    if (u_sink.streams_started != 0)
      report_error("tap stream after both resets");

    set_stage("both_resets: window 0");
    start_case();
    run_windows(0, 1);
  endtask

  // Delay sweep point j by j clk periods from the address phase
  function automatic real sweep_delay(input int j);
    return 0.5 + j * clk_period;
  endfunction

  // Reset each domain in every cycle of a message and of a core read
  task automatic test_handshake();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] value;
    int resp;
    int waits;
    int drops;
    load("workload");
    set_watchdog(4 * 1024.0 * 48.0 * clk_period / 1000.0 + 2000.0);
    sweep_points = 20;
    void'($value$plusargs("sweep=%d", sweep_points));
    configure(case_mu_shift, case_floor);

    // Reset the core during a DROPS read
    for (int j = 0; j < sweep_points; j++) begin
      set_stage($sformatf("handshake: core reset %0.1f ns into a DROPS read", sweep_delay(j)));
      drops = 3 + j;
      start_core();
      u_source.feed_filler(2 * PAIRS + drops);
      wait_source_idle();
      expect_reg(ADDR_DROPS, drops, "DROPS before the sweep point");
      fork
        begin
          read_reg(ADDR_DROPS, data, resp);
          if (resp == RESP_OKAY && data !== drops)
            report_error($sformatf("DROPS read cut by the core reset: 0x%h, want %0d or ERROR", data, drops));
          note($sformatf("DROPS read ended %0s", resp_name(resp)));
        end
        begin
          @(posedge hclk);
          #(sweep_delay(j));
          core_reset_pulse();
        end
      join
      wait_idle_stopped("STATUS after the core reset");
      expect_reg(ADDR_DROPS, 32'h0, "DROPS after the core reset");
      expect_reg(ADDR_WINDOWS, 32'h0, "WINDOWS after the core reset");
    end

    // Reset the core during CTRL and START messages
    for (int j = 0; j < sweep_points; j++) begin
      set_stage($sformatf("handshake: core reset %0.1f ns into a CTRL write", sweep_delay(j)));
      value = j == sweep_points - 1 ? case_mu_shift : (j * 7 + 1) % 16;
      if (j != sweep_points - 1 && value == case_mu_shift)
        value = (value + 1) % 16;
      fork
        write_reg(ADDR_CTRL, value);
        begin
          @(posedge hclk);
          #(sweep_delay(j));
          core_reset_pulse();
        end
      join
      wait_idle_stopped("STATUS after the core reset");
      expect_reg(ADDR_CTRL, value, "CTRL written as the core reset came");

      set_stage($sformatf("handshake: core reset %0.1f ns into START", sweep_delay(j)));
      fork
        begin
          u_ahb.write(ADDR_CMD, CMD_START, resp, waits);
          if (resp == RESP_ABORTED)
            report_error("START write aborted by the core reset");
          note($sformatf("START write ended %0s", resp_name(resp)));
        end
        begin
          @(posedge hclk);
          #(sweep_delay(j));
          core_reset_pulse();
        end
      join
      wait_idle_stopped("STATUS after the core reset");
      for (int i = 0; i < 30; i++) begin
        read_reg(ADDR_STATUS, status, resp);
        if (status !== STATUS_STOPPED)
          report_error($sformatf("STATUS 0x%h after the core reset cut START, want 0x2 (replayed START?)",
                                 status));
      end
      start_core();
      stop_core();
    end
    expect_reg(ADDR_FLOOR, case_floor, "FLOOR after the core reset sweep");

    // Check the core copy through windows 0 and 1
    set_stage("handshake: windows 0 and 1 with fabric resets during window 0");
    windows_streamed = 0;
    start_core();
    fork
      run_windows(0, 2);
      begin
        wait (u_source.last_pair_seen[1]);
        drops = 29;
        u_source.feed_filler(drops);
        wait_source_idle();

        // Reset the fabric during a CTRL message
        for (int j = 0; j < sweep_points; j++) begin
          set_stage($sformatf("handshake: fabric reset %0.1f ns into a CTRL write", sweep_delay(j)));
          value = 32'h8 + j % 7;
          fork
            begin
              u_ahb.write(ADDR_CTRL, value, resp, waits);
              note($sformatf("CTRL write %0s", resp == RESP_ABORTED ? "cut by the reset" : "completed"));
            end
            begin
              @(posedge hclk);
              #(sweep_delay(j));
              fabric_reset_pulse();
            end
          join
          expect_reg(ADDR_CTRL, CTRL_DEFAULT, "CTRL after the fabric reset");
          expect_reg(ADDR_FLOOR, FLOOR_DEFAULT, "FLOOR after the fabric reset");
          wait_status(STATUS_RUNNING | STATUS_STOPPED | STATUS_CORE_RESET | STATUS_BUSY, STATUS_RUNNING,
                      "core running after the fabric reset", status);
          write_reg(ADDR_FLOOR, 32'h100 + j);
          wait_not_busy("FLOOR after the fabric reset");
          expect_reg(ADDR_FLOOR, 32'h100 + j, "FLOOR after the fabric reset");
        end

        // Reset the fabric during a DROPS read
        for (int j = 0; j < sweep_points; j++) begin
          set_stage($sformatf("handshake: fabric reset %0.1f ns into a DROPS read", sweep_delay(j)));
          fork
            begin
              u_ahb.read(ADDR_DROPS, data, resp, waits);
              if (resp == RESP_OKAY && data !== drops)
                report_error($sformatf("DROPS read cut by the fabric reset: 0x%h", data));
              note($sformatf("DROPS read %0s", resp == RESP_ABORTED ? "cut by the reset" : resp_name(resp)));
            end
            begin
              @(posedge hclk);
              #(sweep_delay(j));
              fabric_reset_pulse();
            end
          join
          wait_not_busy("core seen again after the fabric reset");
          expect_reg(ADDR_WINDOWS, 32'h0, "WINDOWS, first core read after the fabric reset");
          expect_reg(ADDR_DROPS, drops, "DROPS after the fabric reset");
        end
        if (u_sink.streams_started != 0)
          report_error("the fabric reset sweep outlasted window 0");
        configure(case_mu_shift, case_floor);
      end
    join
  endtask

  // Stall the tap stream on back-to-back windows and on a single one
  task automatic test_backpressure();
    longint gap;
    longint least;
    load("unrelated");
    set_watchdog((case_windows + 3) * 1024.0 * 48.0 * clk_period / 1000.0 + 300.0);
    set_stage("backpressure: windows 0 and 1 back to back, with stalls");
    start_case();
    u_sink.stall_percent = 40;
    u_sink.hold_stream = 0;
    u_sink.hold_beat = TAPS - 1;
    u_sink.hold_cycles = 3000;
    fork
      run_windows(0, 2);
      begin
        // Read the taps back while the 24th beat is held
        while (!(u_sink.streams_done == 0 && u_sink.beat == TAPS - 1 && m_tap_tvalid && !m_tap_tready))
          @(negedge clk);
        check_readback(0, 0);
        if (u_sink.streams_done != 0)
          report_error("the readback outlasted the held 24th beat");
        wait (u_sink.streams_done >= 1);
        u_sink.hold_stream = 1;
        u_sink.hold_beat = 0;
        u_sink.hold_cycles = 2000;
        wait (u_sink.streams_started >= 2);
        u_sink.hold_beat = 12;
        u_sink.hold_cycles = 1500;
      end
    join
    least = longint'(PAIRS) * slot_cycles(lanes);
    gap = longint'(u_sink.first_beat_cycle[1]) - longint'(u_sink.last_beat_cycle[0]);
    note($sformatf("window 1 streamed %0d cycles after the 24th beat of window 0", gap));
    if (gap < least)
      report_error($sformatf("window 1 began %0d cycles after the 24th beat of window 0, under 1024*T = %0d",
                             gap, least));
    stop_core();
    check_readback(1, 0);
  endtask

  // Skew the capture streams and reset the core with one stream waiting
  task automatic test_skew();
    load("smallsig");
    set_watchdog((case_windows + 3) * 1024.0 * 48.0 * clk_period / 1000.0 + 300.0);
    set_stage("skew: skewed capture, core reset in mid-window");
    start_case();
    u_source.skew_max = 4;
    u_source.gap_percent = 3;
    u_source.gap_cycles = 12;
    u_source.feed_case(0, PAIRS);
    u_source.feed_case(PAIRS, PAIRS / 2);
    while (u_source.accepted < PAIRS + 200 || !(s_fwd_tvalid && !s_fb_tvalid))
      @(negedge clk);
    #1;
    u_source.flush();
    core_reset_pulse();
    wait_idle_stopped("STATUS after the core reset");
    wait_source_idle();
    windows_streamed = 0;
    u_source.clear_records();

    set_stage("skew: windows 0 and 1 with skewed streams");
    start_core();
    run_windows(0, case_windows);
  endtask

  // Send every command in every state and count dropped pairs
  task automatic test_commands();
    logic [31:0] data;
    logic [31:0] status;
    int resp;
    int waits;
    int drops;
    logic [47:0] tap;
    load("smallsig");
    set_watchdog(4 * 1024.0 * 48.0 * clk_period / 1000.0 + 300.0);

    set_stage("commands: STOP while stopped, pairs while stopped");
    command(CMD_STOP);
    expect_reg(ADDR_STATUS, STATUS_STOPPED, "STATUS after STOP while stopped");
    u_source.feed_filler(3 * PAIRS);
    wait_source_idle();
    wait_clk(200);
    if (u_sink.streams_started != 0)
      report_error("taps streamed while stopped");
    expect_reg(ADDR_DROPS, 32'h0, "DROPS after pairs while stopped");

    set_stage("commands: windows 0 and 1, dropped pairs, START and TAP_INIT while running");
    start_case();
    drops = 37;
    fork
      run_windows(0, 2);
      begin
        wait (u_source.last_pair_seen[1]);
        u_source.feed_filler(drops);
        wait_source_idle();
        expect_reg(ADDR_DROPS, drops, "DROPS with both windows busy");
        command(CMD_START);
        command(CMD_TAP_INIT);
        expect_reg(ADDR_STATUS, STATUS_RUNNING, "STATUS after START and TAP_INIT while running");
        wait (windows_checked >= 1);

        // Change CTRL during window 1, which keeps the value it started with
        write_reg(ADDR_CTRL, case_mu_shift ^ 32'h1);
        wait_not_busy("CTRL during window 1");

        // Stop during window 1, which still streams, and send START in the same word
        command(CMD_STOP | CMD_START);
        expect_reg(ADDR_STATUS, STATUS_RUNNING, "STATUS after STOP and START in a window");
      end
    join
    wait_status(32'hF, STATUS_STOPPED, "stopped after window 1", status);

    // Reset the fabric alone with the core stopped
    // STOP and START is the ninth message since the power-on reset, so the request
    // toggle is 1 when hresetn clears it. The core must not take that change for a new
    // message, because a replayed START would restart it.
    set_stage("commands: fabric reset after STOP and START in a window");
    fabric_reset_pulse();
    wait_status(32'hF, STATUS_STOPPED, "STATUS after the fabric reset", status);
    for (int i = 0; i < 20; i++)
      expect_reg(ADDR_STATUS, STATUS_STOPPED, "STATUS after the fabric reset with the core stopped");
    expect_reg(ADDR_CTRL, CTRL_DEFAULT, "CTRL after the fabric reset");
    u_source.feed_filler(3 * PAIRS);
    wait_source_idle();
    wait_clk(200);
    if (u_sink.streams_started != 2)
      report_error($sformatf("%0d streams after STOP, want 2", u_sink.streams_started));
    expect_reg(ADDR_WINDOWS, 32'h2, "WINDOWS after STOP");
    expect_reg(ADDR_DROPS, drops, "DROPS after STOP");
    check_readback(1, 0);

    set_stage("commands: STOP while stopped, TAP_INIT while stopped");
    command(CMD_STOP);
    expect_reg(ADDR_STATUS, STATUS_STOPPED, "STATUS after STOP while stopped");
    tap = expected_wtap(1, 1);
    write_reg(ADDR_TAP_SEL, 32'h1);
    expect_reg(ADDR_TAP_I, sign_extend24(tap[23:0]), "TAP_I of tap 1 after STOP while stopped");
    command(CMD_TAP_INIT);
    check_readback(0, 1);

    // Send STOP and START in one word
    set_stage("commands: STOP and START in one word");
    write_reg(ADDR_CMD, CMD_STOP | CMD_START);
    wait_status(STATUS_RUNNING | STATUS_STOPPED | STATUS_BUSY, STATUS_RUNNING, "STOP with START", status);
    stop_core();

    // Write CMD while the core is held in reset
    set_stage("commands: CMD in a core reset");
    rst_n = 1'b0;
    u_sink.clear();
    wait_status(STATUS_CORE_RESET, STATUS_CORE_RESET, "CORE_RESET shown", status);
    u_ahb.write(ADDR_CMD, CMD_START, resp, waits);
    if (resp != RESP_ERROR)
      report_error($sformatf("CMD write in a core reset ended %0s, want ERROR", resp_name(resp)));
    u_ahb.read(ADDR_ERRPOW, data, resp, waits);
    if (resp != RESP_ERROR)
      report_error($sformatf("ERRPOW read in a core reset ended %0s, want ERROR", resp_name(resp)));
    write_reg(ADDR_CTRL, 32'h7);
    release_core_reset();
    wait_idle_stopped("STATUS after the core reset");
    for (int i = 0; i < 20; i++)
      expect_reg(ADDR_STATUS, STATUS_STOPPED, "STATUS after START was refused");
    expect_reg(ADDR_CTRL, 32'h7, "CTRL written in the core reset");
    expect_reg(ADDR_DROPS, 32'h0, "DROPS after the core reset");
    stop_partial_windows();
  endtask

  // STOP with a window partly captured

  localparam int EDGE_RING = 256;
  localparam int STOP_DELAY = 30000;
  localparam int STOP_FILLER = 3000;
  localparam int STOP_AFTER = 300;
  localparam int STOP_POLLS = 1000;

  // A pair taken in the first three core cycles after the hclk edge that ends the STOP
  // write must count, because the request toggle needs three synchronizer edges. One taken
  // up to the seventh may count: one edge more if the first stage resolves late, then the
  // take and the TAP_INIT and STOP slots of the message.
  localparam int STOP_MUST_COUNT = 3;
  localparam int STOP_MAY_COUNT = 7;

  longint unsigned edge_taken [EDGE_RING];

  // Record the pairs taken up to each clk edge
  always @(negedge clk)
    edge_taken[core_cycle % EDGE_RING] = longint'(u_source.accepted);

  function automatic int dropped_by(input longint unsigned cycle, input longint unsigned drop_from);
    longint unsigned taken;
    taken = edge_taken[cycle % EDGE_RING];
    return taken > drop_from ? int'(taken - drop_from) : 0;
  endfunction

  // Stop the core late in a case window while pairs keep coming. The other window is then
  // partly filled, or full with pairs being dropped where both_busy is set.
  task automatic stop_in_window(input int window, input bit both_busy);
    int stream;
    int resp;
    int waits;
    int polls;
    int low;
    int high;
    int held;
    int counted [STOP_MAY_COUNT + 1];
    longint unsigned last_taken;
    longint unsigned drop_from;
    longint unsigned stop_cycle;
    longint unsigned start;
    longint unsigned finish;
    real stop_edge;
    logic [31:0] drops_base;
    logic [31:0] value;
    logic [31:0] last_value;
    logic [31:0] status;
    bit stopped_seen;

    stream = u_sink.streams_done;
    read_reg(ADDR_DROPS, drops_base, resp);
    u_sink.expect_window(window);
    u_source.feed_case(window * PAIRS, PAIRS);
    if (both_busy)
      u_source.feed_filler(PAIRS);
    wait (u_source.last_pair_seen[window]);
    last_taken = longint'(u_source.accepted);
    drop_from = last_taken + PAIRS;

    // Send pairs without a break late in the window
    wait_clk(STOP_DELAY);
    u_source.feed_filler(STOP_FILLER);
    while (longint'(u_source.accepted) < (both_busy ? drop_from : last_taken) + STOP_AFTER)
      @(posedge clk);
    if (u_sink.streams_started != stream)
      report_error($sformatf("window %0d streamed before STOP was sent", window));
    wait_not_busy("before STOP");

    // Send STOP and find the clk edges after the hclk edge that ends its data phase
    u_ahb.write(ADDR_CMD, CMD_STOP, resp, waits);
    stop_edge = $realtime - 1.0;
    stop_cycle = core_cycle;
    if (last_clk_edge > stop_edge + 0.0005)
      stop_cycle--;
    if (resp != RESP_OKAY || waits != 0)
      report_error($sformatf("STOP write ended %0s after %0d wait states, want OKAY at once",
                             resp_name(resp), waits));
    note($sformatf("STOP sent in window %0d with the other window %0s", window,
                   both_busy ? "full and pairs dropped" : "partly filled"));

    // Read DROPS until STATUS shows STOPPED
    last_value = drops_base;
    stopped_seen = 0;
    for (polls = 0; polls < STOP_POLLS && !stopped_seen; polls++) begin
      start = core_cycle;
      read_reg(ADDR_DROPS, value, resp);
      finish = core_cycle;
      if (resp != RESP_OKAY) begin
        report_error($sformatf("DROPS read after STOP ended %0s", resp_name(resp)));
        return;
      end

      // Take the drop count of each edge around STOP before the record moves on
      if (polls == 0) begin
        while (core_cycle <= stop_cycle + STOP_MAY_COUNT)
          @(posedge clk);
        if (core_cycle - stop_cycle >= EDGE_RING - 1) begin
          report_error("testbench fault: the pair record around STOP was overwritten");
          return;
        end
        for (int k = 0; k <= STOP_MAY_COUNT; k++)
          counted[k] = dropped_by(stop_cycle + k, drop_from);

        // Check that STOP met the intended state
        held = int'(edge_taken[stop_cycle % EDGE_RING] - last_taken);
        if (!both_busy && (held < 1 || held + STOP_MAY_COUNT >= PAIRS))
          report_error($sformatf("testbench fault: the other window held %0d pairs at STOP", held));
        if (both_busy && counted[0] == 0)
          report_error("testbench fault: no pair was dropped before STOP");
      end

      // Bound the count by the edges before the read started and before it ended
      low = start - stop_cycle < STOP_MUST_COUNT ? counted[start - stop_cycle] : counted[STOP_MUST_COUNT];
      high = finish - stop_cycle < STOP_MAY_COUNT ? counted[finish - stop_cycle] : counted[STOP_MAY_COUNT];
      low += int'(drops_base);
      high += int'(drops_base);
      if (value < last_value)
        report_error($sformatf("DROPS went back from %0d to %0d after STOP", last_value, value));
      else if (int'(value) < low || int'(value) > high)
        report_error($sformatf("DROPS read %0d in core cycles %0d to %0d after STOP, want %0d to %0d",
                               value, start - stop_cycle, finish - stop_cycle, low, high));
      last_value = value;

      read_reg(ADDR_STATUS, status, resp);
      if (status & STATUS_STOPPED)
        stopped_seen = 1;
      else if ((status & (STATUS_RUNNING | STATUS_CORE_RESET)) != STATUS_RUNNING)
        report_error($sformatf("STATUS 0x%h between STOP and STOPPED, want RUNNING", status));
      else
        u_ahb.idle_cycles(16);
    end
    if (!stopped_seen) begin
      report_error($sformatf("STATUS did not show STOPPED in %0d polls after STOP", STOP_POLLS));
      return;
    end
    if (u_sink.streams_done != stream + 1)
      report_error($sformatf("STOPPED with %0d streams after STOP, want window %0d streamed",
                             u_sink.streams_done - stream, window));
    low = int'(drops_base) + counted[STOP_MUST_COUNT];
    high = int'(drops_base) + counted[STOP_MAY_COUNT];
    if (int'(last_value) < low || int'(last_value) > high)
      report_error($sformatf("DROPS stopped at %0d, want %0d to %0d", last_value, low, high));
    note($sformatf("DROPS read %0d times to STOPPED, %0d drops before STOP and %0d after (%0d to %0d allowed)",
                   polls, counted[0], last_value - drops_base - counted[0],
                   counted[STOP_MUST_COUNT] - counted[0], counted[STOP_MAY_COUNT] - counted[0]));
    check_window_registers(window);

    // Keep pairs coming while stopped
    u_source.feed_filler(2 * PAIRS);
    wait_source_idle();
    wait_clk(200);
    if (u_sink.streams_started != stream + 1)
      report_error($sformatf("%0d streams after STOP, want only window %0d",
                             u_sink.streams_started - stream, window));
    expect_reg(ADDR_STATUS, STATUS_STOPPED, "STATUS after STOP with pairs arriving");
    expect_reg(ADDR_DROPS, last_value, "DROPS after STOP with pairs arriving");
    expect_reg(ADDR_WINDOWS, windows_streamed, "WINDOWS after STOP with pairs arriving");
  endtask

  // STOP late in a window with the other window partly filled, then with it full, and
  // a fresh window after each START
  task automatic stop_partial_windows();
    logic [31:0] drops;
    int resp;
    load("workload");
    set_watchdog(5 * 1024.0 * 48.0 * clk_period / 1000.0 + 500.0);
    wait_source_idle();
    u_source.clear_records();
    windows_streamed = 0;

    set_stage("commands: STOP late in window 0 with window 1 partly filled");
    start_case();
    stop_in_window(0, 0);

    set_stage("commands: START, then STOP late in window 1 with both windows busy");
    start_core();
    stop_in_window(1, 1);

    set_stage("commands: START after STOP, window 2 in a fresh window");
    read_reg(ADDR_DROPS, drops, resp);
    start_core();
    run_windows(2, 1);
    expect_reg(ADDR_DROPS, drops, "DROPS after window 2");
  endtask

  // TAP_I and TAP_Q reads while the estimator runs

  localparam int TAP_READS_MAX = 4000;
  localparam int TAP_READS_LEAST = 20;

  typedef struct {
    int track;
    longint unsigned start;
    longint unsigned finish;
    logic [31:0] i_word;
    logic [31:0] q_word;
  } tap_read_t;

  tap_read_t tap_reads [$];
  bit step_allowed [TRAJECTORY_MAX_TAPS][TRAJECTORY_STEPS];
  bit step_next [TRAJECTORY_STEPS];

  // Read TAP_I and TAP_Q of the tracked taps from the last pair of a window until its stream starts
  task automatic read_taps_in_window(input int window, input int stream);
    tap_read_t entry;
    int resp;
    tap_reads.delete();
    wait (u_source.last_pair_seen[window]);
    note($sformatf("reading TAP_I and TAP_Q during window %0d", window));
    while (u_sink.streams_started <= stream && tap_reads.size() < TAP_READS_MAX) begin
      entry.track = random_below(trajectory_taps);
      write_reg(ADDR_TAP_SEL, trajectory_tap[entry.track]);
      entry.start = core_cycle;
      read_reg(ADDR_TAP_I, entry.i_word, resp);
      entry.finish = core_cycle;
      if (resp != RESP_OKAY) begin
        report_error($sformatf("TAP_I read during window %0d ended %0s", window, resp_name(resp)));
        return;
      end

      // Leave a gap before TAP_Q now and then, so that updates fall between the two reads
      if (random_below(4) == 0)
        u_ahb.idle_cycles(1 + random_below(24));
      read_reg(ADDR_TAP_Q, entry.q_word, resp);
      if (resp != RESP_OKAY) begin
        report_error($sformatf("TAP_Q read during window %0d ended %0s", window, resp_name(resp)));
        return;
      end
      tap_reads.push_back(entry);
      u_ahb.idle_cycles(random_below(8));
    end
  endtask

  // Give the steps at which the I half, the Q half or the whole word matches
  function automatic string step_span(input int track, input logic [47:0] word, input logic [47:0] mask);
    int first;
    int last;
    first = -1;
    last = -1;
    for (int j = 0; j < TRAJECTORY_STEPS; j++) begin
      if ((trajectory_word(track, j) & mask) === (word & mask)) begin
        if (first < 0)
          first = j;
        last = j;
      end
    end
    return first < 0 ? "none" : $sformatf("%0d to %0d", first, last);
  endfunction

  // Check each read against the trajectory. A word must be the tap of one step, its step
  // must not fall behind the read before on the same tap, and steps advance at most once
  // per T cycles: from the last pair of the window, from the read before, and toward the
  // first beat of the stream, where every update is done.
  task automatic check_tap_reads(input int window, input int stream);
    int period;
    int low;
    int high;
    int step;
    int last_step;
    int first_allowed;
    int last_allowed;
    int reads [TRAJECTORY_MAX_TAPS];
    int changes [TRAJECTORY_MAX_TAPS];
    longint unsigned previous_start [TRAJECTORY_MAX_TAPS];
    logic [47:0] previous_word [TRAJECTORY_MAX_TAPS];
    longint unsigned window_end;
    longint unsigned first_beat;
    logic [47:0] word;
    bit found;
    bit on_path;
    string where;
    tap_read_t entry;

    period = slot_cycles(lanes);
    window_end = u_source.last_pair_cycle[window];
    first_beat = u_sink.first_beat_cycle[stream];
    for (int t = 0; t < trajectory_taps; t++) begin
      reads[t] = 0;
      changes[t] = 0;
      for (int j = 0; j < TRAJECTORY_STEPS; j++)
        step_allowed[t][j] = 1;
    end

    foreach (tap_reads[r]) begin
      entry = tap_reads[r];
      word = {entry.q_word[23:0], entry.i_word[23:0]};
      if (entry.i_word !== sign_extend24(entry.i_word[23:0])
          || entry.q_word !== sign_extend24(entry.q_word[23:0])) begin
        report_error($sformatf("tap %0d: TAP_I 0x%h, TAP_Q 0x%h not sign-extended",
                               trajectory_tap[entry.track], entry.i_word, entry.q_word));
        return;
      end

      // Bound the step by the time since the last pair and the time left to the stream
      high = int'((entry.finish - window_end) / period) - 6;
      if (high < 0)
        high = 0;
      if (high > TRAJECTORY_STEPS - 1)
        high = TRAJECTORY_STEPS - 1;
      if (entry.start >= first_beat)
        low = TRAJECTORY_STEPS - 3;
      else
        low = TRAJECTORY_STEPS - 3 - int'((first_beat - entry.start) / period);
      step = reads[entry.track] == 0 ? TRAJECTORY_STEPS
                                     : int'((entry.finish - previous_start[entry.track]) / period) + 1;

      // Keep the steps that match, from a step allowed for the read before
      found = 0;
      on_path = 0;
      last_step = -1;
      first_allowed = -1;
      last_allowed = -1;
      for (int j = 0; j < TRAJECTORY_STEPS; j++) begin
        if (step_allowed[entry.track][j])
          last_step = j;
        step_next[j] = 0;
        if (last_step >= 0 && j - last_step <= step && j >= low && j <= high) begin
          if (first_allowed < 0)
            first_allowed = j;
          last_allowed = j;
          if (trajectory_word(entry.track, j) === word) begin
            step_next[j] = 1;
            found = 1;
          end
        end
        if (trajectory_word(entry.track, j) === word)
          on_path = 1;
      end
      where = $sformatf("tap %0d read in core cycles %0d to %0d after the last pair: I %0d Q %0d",
                        trajectory_tap[entry.track], entry.start - window_end, entry.finish - window_end,
                        $signed(word[23:0]), $signed(word[47:24]));
      if (!on_path) begin
        report_error($sformatf("%s is on no step of the model's trajectory (I matches steps %s, Q steps %s)",
                               where, step_span(entry.track, word, 48'h000000_FFFFFF),
                               step_span(entry.track, word, 48'hFFFFFF_000000)));
        return;
      end
      if (!found) begin
        report_error($sformatf("%s is at steps %s, outside the allowed steps %0d to %0d", where,
                               step_span(entry.track, word, {48{1'b1}}), first_allowed, last_allowed));
        return;
      end
      for (int j = 0; j < TRAJECTORY_STEPS; j++)
        step_allowed[entry.track][j] = step_next[j];
      if (reads[entry.track] > 0 && word !== previous_word[entry.track])
        changes[entry.track]++;
      reads[entry.track]++;
      previous_start[entry.track] = entry.start;
      previous_word[entry.track] = word;
    end

    // Make sure the reads saw the taps move
    for (int t = 0; t < trajectory_taps; t++) begin
      note($sformatf("tap %0d: %0d reads during window %0d, %0d changes, each on the model's trajectory",
                     trajectory_tap[t], reads[t], window, changes[t]));
      if (reads[t] < TAP_READS_LEAST || changes[t] < TAP_READS_LEAST)
        report_error($sformatf("tap %0d: %0d reads and %0d changes during window %0d, want %0d of each",
                               trajectory_tap[t], reads[t], changes[t], window, TAP_READS_LEAST));
    end
  endtask

  // Feed and check windows as run_windows does, reading taps during the trajectory window
  task automatic run_windows_reading_taps(input int first, input int count);
    int base;
    base = u_sink.streams_done;
    for (int k = 0; k < count; k++)
      u_sink.expect_window(first + k);
    fork
      begin
        for (int k = 0; k < count; k++) begin
          if (k >= 2)
            wait (u_sink.streams_started >= base + k - 1);
          u_source.feed_case((first + k) * PAIRS, PAIRS);
          note($sformatf("feeding window %0d", first + k));
        end
      end
      begin
        for (int k = 0; k < count; k++) begin
          if (first + k == trajectory_window)
            read_taps_in_window(first + k, base + k);
          wait (u_sink.streams_done >= base + k + 1);
          check_window_registers(first + k);
          if (first + k == trajectory_window)
            check_tap_reads(first + k, base + k);
        end
      end
    join
  endtask

  // Run the unrelated case with tap reads during a window and the readback after STOP
  task automatic test_unrelated();
    load("unrelated");
    if (!load_trajectory(cases_dir, "unrelated"))
      finish_run();
    set_watchdog((case_windows + 2) * 1024.0 * 48.0 * clk_period / 1000.0 + 200.0);
    set_stage("case unrelated: configure and start");
    start_case();
    set_stage($sformatf("case unrelated: windows, TAP_I and TAP_Q reads during window %0d",
                        trajectory_window));
    run_windows_reading_taps(0, case_windows);
    expect_reg(ADDR_DROPS, 32'h0, "DROPS after the case");
    set_stage("case unrelated: stop and read the taps back");
    stop_core();
    check_readback(case_windows - 1, 0);
  endtask

  // Aimed resets and both resets in a transfer

  // Assert both resets at once, wherever the clocks stand
  task automatic assert_both_resets();
    rst_n = 1'b0;
    u_sink.clear();
    assert_fabric_reset();
  endtask

  // End both resets at the minimum length with an access in the first cycle after hresetn
  task automatic release_both_resets_with(input logic [7:0] addr, input logic write,
                                          input logic [31:0] wdata, output logic [31:0] rdata,
                                          output int resp);
    check_core_outputs_in_reset("in both resets");
    wait_until(fabric_reset_time + RESET_LENGTH);
    release_core_reset();
    release_fabric_reset_with(addr, write, wdata, rdata, resp);
    check_core_outputs_reset("after both resets");
    windows_streamed = 0;
  endtask

  // Check that no START was replayed or invented
  task automatic expect_stopped(input string what);
    logic [31:0] status;
    int resp;
    wait_not_busy(what);
    for (int i = 0; i < 20; i++) begin
      read_reg(ADDR_STATUS, status, resp);
      if (status !== STATUS_STOPPED) begin
        report_error($sformatf("%s: STATUS 0x%h, want 0x2 (START replayed or invented?)", what, status));
        return;
      end
    end
  endtask

  // Check every register after both resets but the one that the first access wrote
  task automatic check_both_defaults(input logic [7:0] written, input logic [31:0] tap_index);
    logic [31:0] tap0;
    tap0 = sign_extend24(IDENTITY_TAP0[23:0]);
    expect_stopped("after both resets");
    if (written != ADDR_CTRL)
      expect_reg(ADDR_CTRL, CTRL_DEFAULT, "CTRL after both resets");
    expect_reg(ADDR_FLOOR, FLOOR_DEFAULT, "FLOOR after both resets");
    if (written != ADDR_TAP_SEL)
      expect_reg(ADDR_TAP_SEL, 32'h0, "TAP_SEL after both resets");
    expect_reg(ADDR_TAP_Q, 32'h0, "TAP_Q after both resets");
    expect_reg(ADDR_WINDOWS, 32'h0, "WINDOWS after both resets");
    expect_reg(ADDR_DROPS, 32'h0, "DROPS after both resets");
    expect_reg(ADDR_ERRPOW, 32'h0, "ERRPOW after both resets");
    expect_reg(ADDR_TAP_I, tap_index == 0 ? tap0 : 32'h0, $sformatf("TAP_I of tap %0d after both resets",
                                                                    tap_index));
  endtask

  // Reset both domains together in every clk period of a TAP_I read, a CTRL message and START
  task automatic test_both_handshake();
    string kinds [3] = '{"TAP_I read", "CTRL write", "START"};
    int outcomes [3];
    logic [31:0] data;
    logic [31:0] first_data;
    logic [31:0] first_value;
    logic [31:0] tap_index;
    logic [7:0] first_addr;
    logic first_write;
    int first_resp;
    int resp;
    int waits;
    bit window;
    load("workload");
    if (case_floor != FLOOR_DEFAULT) begin
      report_error("testbench: the workload case must use the default FLOOR");
      finish_run();
    end
    sweep_points = 20;
    void'($value$plusargs("sweep=%d", sweep_points));
    set_watchdog(3 * sweep_points * 20.0 + (3 * sweep_points / 5 + 1) * 1024.0 * 48.0 * clk_period / 1000.0);

    for (int kind = 0; kind < 3; kind++) begin
      outcomes = '{0, 0, 0};
      for (int j = 0; j < sweep_points; j++) begin
        set_stage($sformatf("both_handshake: both resets %0.1f ns into a %0s", sweep_delay(j), kinds[kind]));
        window = kind != 0 && j % 5 == 4;

        // Leave a configuration and a read response that differ from what the resets give
        write_reg(ADDR_FLOOR, 32'h155 + j);
        write_reg(ADDR_TAP_SEL, 32'h0);
        wait_not_busy("FLOOR before the sweep point");
        expect_reg(ADDR_WINDOWS, windows_streamed, "WINDOWS before the sweep point");

        // Choose the access in the first cycle after hresetn
        if (window) begin
          first_addr = ADDR_CTRL;
          first_write = 1'b1;
          first_value = case_mu_shift;
        end else begin
          case (j % 3)
            0: begin
              first_addr = ADDR_ID;
              first_write = 1'b0;
              first_value = 32'h0;
            end
            1: begin
              first_addr = ADDR_TAP_SEL;
              first_write = 1'b1;
              first_value = j % 25;
            end
            default: begin
              first_addr = ADDR_CTRL;
              first_write = 1'b1;
              first_value = j % 2 ? 32'h6 : 32'h9;
            end
          endcase
        end

        fork
          begin
            case (kind)
              0: u_ahb.read(ADDR_TAP_I, data, resp, waits);
              1: u_ahb.write(ADDR_CTRL, 32'h8 + j % 7, resp, waits);
              default: u_ahb.write(ADDR_CMD, CMD_START, resp, waits);
            endcase
            if (kind == 0 && resp == RESP_OKAY && data !== sign_extend24(IDENTITY_TAP0[23:0]))
              report_error($sformatf("TAP_I read cut by both resets: 0x%h, want 0x%h or ERROR", data,
                                     sign_extend24(IDENTITY_TAP0[23:0])));
            outcomes[resp]++;
            note($sformatf("%0s ended %0s", kinds[kind], resp_name(resp)));
          end
          begin
            @(posedge hclk);
            #(sweep_delay(j));
            assert_both_resets();
            release_both_resets_with(first_addr, first_write, first_value, first_data, first_resp);
          end
        join

        // Check the access in the first cycle, then the defaults
        if (first_resp != RESP_OKAY)
          report_error($sformatf("access to 0x%h in the first cycle after hresetn ended %0s", first_addr,
                                 resp_name(first_resp)));
        else if (!first_write && first_data !== id_value)
          report_error($sformatf("ID read in the first cycle after hresetn: 0x%h", first_data));
        if (first_write)
          expect_reg(first_addr, first_value, "register written in the first cycle after hresetn");
        tap_index = first_addr == ADDR_TAP_SEL ? first_value : 32'h0;
        check_both_defaults(first_write ? first_addr : ADDR_ID, tap_index);

        // Run window 0 on the registers as they stand
        if (window) begin
          set_stage($sformatf("both_handshake: window 0 after both resets in a %0s", kinds[kind]));
          start_core();
          run_windows(0, 1);
        end
      end
      note($sformatf("both_handshake: %0s ended OKAY %0d, ERROR %0d, cut %0d times", kinds[kind],
                     outcomes[RESP_OKAY], outcomes[RESP_ERROR], outcomes[RESP_ABORTED]));
    end
  endtask

  // Reset the fabric in every clk period of the core's return after a core reset, with START as
  // the last message, and reset the core in every clk period of a TAP_I read. Each point runs with
  // both parities of the request toggle, so that one of them clears a toggle that stands at 1.
  task automatic test_reset_race();
    logic [31:0] data;
    logic [31:0] tap0;
    real asserted;
    int resp;
    int waits;
    int return_points;
    tap0 = sign_extend24(IDENTITY_TAP0[23:0]);
    sweep_points = 20;
    void'($value$plusargs("sweep=%d", sweep_points));
    return_points = sweep_points + 8;
    set_watchdog((return_points + sweep_points) * 2 * 20.0 + 200.0);

    for (int j = 0; j < return_points; j++) begin
      for (int parity = 0; parity < 2; parity++) begin
        set_stage($sformatf("reset_race: fabric reset %0.1f ns after the core reset ends, %0s", sweep_delay(j),
                            parity ? "one more message" : "START alone"));
        if (parity) begin
          write_reg(ADDR_CTRL, CTRL_DEFAULT);
          wait_not_busy("CTRL before START");
        end
        start_core();

        // Reset the core, then the fabric while the core comes back
        rst_n = 1'b0;
        asserted = $realtime;
        u_sink.clear();
        check_core_outputs_in_reset("in the core reset");
        wait_until(asserted + RESET_LENGTH);
        release_core_reset();
        #(sweep_delay(j));
        fabric_reset_pulse();
        expect_stopped("after the core and fabric resets");
        expect_reg(ADDR_CTRL, CTRL_DEFAULT, "CTRL after the fabric reset");
        expect_reg(ADDR_FLOOR, FLOOR_DEFAULT, "FLOOR after the fabric reset");
      end
    end

    // Reset the core during a TAP_I read that follows a read with another answer
    for (int j = 0; j < sweep_points; j++) begin
      for (int parity = 0; parity < 2; parity++) begin
        set_stage($sformatf("reset_race: core reset %0.1f ns into a TAP_I read, %0s", sweep_delay(j),
                            parity ? "one more read" : "one read before"));
        if (parity)
          expect_reg(ADDR_ERRPOW, 32'h0, "ERRPOW before the sweep point");
        expect_reg(ADDR_WINDOWS, 32'h0, "WINDOWS before the sweep point");
        fork
          begin
            u_ahb.read(ADDR_TAP_I, data, resp, waits);
            if (resp == RESP_OKAY && data !== tap0)
              report_error($sformatf("TAP_I read cut by the core reset: 0x%h, want 0x%h or ERROR (stale answer?)",
                                     data, tap0));
            note($sformatf("TAP_I read ended %0s", resp_name(resp)));
          end
          begin
            @(posedge hclk);
            #(sweep_delay(j));
            core_reset_pulse();
          end
        join
        expect_stopped("after the core reset");
        expect_reg(ADDR_TAP_I, tap0, "TAP_I, first core read after the core reset");
      end
    end
  endtask

  // Main sequence

  initial begin
    real hclk_offset;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    seed_random(seed);
    hclk_offset = 1.0 + random_below(12000) / 1000.0;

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

    note($sformatf("test %s, clk %0.3f ns, hclk %0.3f ns, seed %0d", test_name, clk_period,
                   HCLK_PERIOD, seed));
    if (clk_period < 4.0 || clk_period > 100.0) begin
      report_error($sformatf("clk period %0.3f ns outside 4 to 100 ns", clk_period));
      finish_run();
    end
    set_watchdog(2000.0);

    // Reset both domains at the minimum length
    set_stage("power-on reset");

    // Assert both resets at power-on, before the first clock edge
    rst_n = 1'b0;
    hresetn = 1'b0;
    #1;
    both_resets_pulse();
    wait_idle_stopped("STATUS after the power-on reset");

    // Take the lane count from the ID register
    begin
      int resp;
      read_reg(ADDR_ID, id_value, resp);
      lanes = int'(id_value[7:0]);
      note($sformatf("ID 0x%h, LANES %0d", id_value, lanes));
      if (id_value[31:8] != ID_PREFIX || lanes < 1 || lanes > 3) begin
        report_error($sformatf("ID 0x%h, want 0x%h with a lane count of 1 to 3", id_value, ID_PREFIX));
        finish_run();
      end
    end

    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_resets": test_both_resets();
      "handshake": test_handshake();
      "backpressure": test_backpressure();
      "skew": test_skew();
      "unrelated": test_unrelated();
      "fullscale": run_case("fullscale", 1);
      "halving": run_case("halving", 1);
      "commands": test_commands();
      "both_handshake": test_both_handshake();
      "reset_race": test_reset_race();
      default: report_error($sformatf("unknown test '%s'", test_name));
    endcase
    wait_clk(20);
    finish_run();
  end
endmodule
