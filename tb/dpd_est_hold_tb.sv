// dpd_est adaptation hold testbench

module dpd_est_hold_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import dpd_est_tb_pkg::*;

  localparam real HCLK_HIGH = 6.666;
  localparam real HCLK_LOW = 6.667;
  localparam real HCLK_PERIOD = HCLK_HIGH + HCLK_LOW;
  localparam real RESET_LENGTH = 8 * HCLK_PERIOD;
  localparam int STATUS_POLLS = 200;

  // Hold bits and the identifier, which the hold leaves as it was
  localparam logic [31:0] CMD_HOLD = 32'h8;
  localparam logic [31:0] CMD_RELEASE = 32'h10;
  localparam logic [31:0] STATUS_HOLD = 32'h10;
  localparam logic [31:0] ID_VALUE = 32'h4450_4401;

  // Ways to clear the request between two windows
  localparam int CLEAR_RELEASE = 0;
  localparam int CLEAR_BOTH_BITS = 1;
  localparam int CLEAR_FABRIC_RESET = 2;

  // Core cycles from the take of a window to the hold change, and the tap reads of a held window
  localparam int TAKE_MARGIN = 400;
  localparam int HELD_READS = 8;
  localparam int HELD_READ_GAP = 4000;

  // Core reset sweep across a CMD write, in ns from an hclk edge
  // The write's address phase starts SWEEP_LEAD hclk cycles after that edge, so the sweep
  // runs from a reset that the address phase sees to one after the message was sent. A
  // CMD write behind a CTRL write waits for the CTRL message, so its sweep takes longer steps.
  localparam int SWEEP_LEAD = 4;
  localparam int SWEEP_POINTS = 81;
  localparam real SWEEP_STEP = 1.0;
  localparam real SWEEP_STEP_BEHIND = 2.0;

  // Pairs sent while both windows are busy during a held window
  localparam int HELD_DROPS = 29;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  real clk_period = 8.474;
  real last_clk_edge = 0.0;
  real fabric_reset_time = 0.0;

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
  int unsigned seed = 1;
  int max_errors = 1;
  string stage = "start";
  bit finishing = 0;
  real watchdog_deadline = 0.0;
  int windows_streamed = 0;

  // Hold flag of each window of the loaded case
  logic [32:0] hold_mem [0:MAX_WINDOWS];

  // Taps read back during a held window
  int held_taps [4] = '{0, 5, 13, 22};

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

  // Resets

  task automatic wait_until(input real time_ns);
    if ($realtime < time_ns)
      #(time_ns - $realtime);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Release rst_n at least 1 ns away from a rising clk edge
  task automatic release_core_reset();
    real since;
    since = $realtime - last_clk_edge;
    if (since < 1.0 || clk_period - since < 1.0)
      #2;
    rst_n = 1'b1;
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    u_sink.clear();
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

  task automatic both_resets_pulse();
    @(posedge hclk);
    #0.5;
    assert_core_reset();
    assert_fabric_reset();
    wait_until(fabric_reset_time + RESET_LENGTH);
    release_core_reset();
    release_fabric_reset();
    windows_streamed = 0;
  endtask

  // Register access

  function automatic string resp_name(int resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      default: return "aborted";
    endcase
  endfunction

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] data, output int resp);
    int waits;
    u_ahb.read(addr, data, resp, waits);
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
  endtask

  task automatic write_expect(input logic [7:0] addr, input logic [31:0] data, input int want,
                              input string what);
    int resp;
    int waits;
    u_ahb.write(addr, data, resp, waits);
    if (resp != want)
      report_error($sformatf("%s: write of 0x%h to 0x%h ended %0s, want %0s", what, data, addr,
                             resp_name(resp), resp_name(want)));
  endtask

  // Check a STATUS word, which has no bit above HOLD
  function automatic bit status_ok(input logic [31:0] status, input string what);
    if (status[31:5] != 0 || $isunknown(status)) begin
      report_error($sformatf("%s: STATUS 0x%h has bits above 4", what, status));
      return 0;
    end
    return 1;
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
      if (!status_ok(status, what))
        return;
      if ((status & mask) == want)
        return;
    end
    report_error($sformatf("%s: STATUS stayed 0x%h, waiting for 0x%h under mask 0x%h", what, status,
                           want, mask));
  endtask

  task automatic wait_not_busy(input string what);
    logic [31:0] status;
    wait_status(STATUS_BUSY | STATUS_CORE_RESET, 32'h0, what, status);
  endtask

  task automatic wait_stopped(input string what);
    logic [31:0] status;
    wait_status(32'hF, STATUS_STOPPED, what, status);
  endtask

  // Read STATUS once and compare the whole word, or the hold bit alone
  task automatic expect_status(input logic [31:0] want, input string what);
    logic [31:0] status;
    int resp;
    read_reg(ADDR_STATUS, status, resp);
    if (resp != RESP_OKAY)
      report_error($sformatf("%s: STATUS read ended %0s", what, resp_name(resp)));
    else if (status_ok(status, what) && status !== want)
      report_error($sformatf("%s: STATUS 0x%h, want 0x%h", what, status, want));
  endtask

  task automatic expect_hold(input bit want, input string what);
    logic [31:0] status;
    int resp;
    read_reg(ADDR_STATUS, status, resp);
    if (resp != RESP_OKAY)
      report_error($sformatf("%s: STATUS read ended %0s", what, resp_name(resp)));
    else if (status_ok(status, what) && status[4] !== want)
      report_error($sformatf("%s: STATUS 0x%h, want HOLD %0d", what, status, want));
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

  task automatic start_core(input logic [31:0] more);
    logic [31:0] status;
    write_reg(ADDR_CMD, CMD_START | more);
    wait_status(STATUS_RUNNING | STATUS_STOPPED, STATUS_RUNNING, "START", status);
  endtask

  task automatic stop_core();
    logic [31:0] status;
    write_reg(ADDR_CMD, CMD_STOP);
    wait_status(STATUS_RUNNING | STATUS_STOPPED | STATUS_BUSY, STATUS_STOPPED, "STOP", status);
  endtask

  // Cases

  // Load a hold case and its hold.hex, one flag a window
  task automatic load_hold_case(input string name);
    string path;
    if (!load_case(cases_dir, name))
      finish_run();
    path = case_path(cases_dir, name, "hold.hex");
    if (!file_exists(path)) begin
      report_error($sformatf("case %s: file %s is missing", name, path));
      finish_run();
    end
    foreach (hold_mem[i])
      hold_mem[i] = {1'b1, 32'h0};
    $readmemh(path, hold_mem);
    for (int i = 0; i <= case_windows; i++) begin
      if (hold_mem[i][32] !== (i == case_windows) || (i < case_windows && hold_mem[i][31:0] > 1)) begin
        report_error($sformatf("case %s: hold.hex must hold exactly %0d flags of 0 or 1", name,
                               case_windows));
        finish_run();
      end
    end
    for (int i = 0; i < case_windows; i++)
      note($sformatf("case %s: window %0d %0s", name, i, window_held(i) ? "held" : "adapts"));
  endtask

  function automatic bit window_held(input int window);
    return hold_mem[window][0];
  endfunction

  // Unconverted tap before a window of the loaded case, with window 0 from reset
  function automatic logic [47:0] tap_before(input int window, input int tap);
    if (window == 0)
      return tap == 0 ? IDENTITY_TAP0 : 48'h0;
    return expected_wtap(window - 1, tap);
  endfunction

  task automatic check_window_registers(input int window);
    expect_reg(ADDR_ERRPOW, expected_errpow(window), $sformatf("ERRPOW after window %0d", window));
    windows_streamed++;
    expect_reg(ADDR_WINDOWS, windows_streamed, $sformatf("WINDOWS after window %0d", window));
  endtask

  task automatic check_readback(input int window, input bit identity);
    logic [47:0] want;
    for (int tap = 0; tap < TAPS; tap++) begin
      want = identity ? (tap == 0 ? IDENTITY_TAP0 : 48'h0) : expected_wtap(window, tap);
      write_reg(ADDR_TAP_SEL, tap);
      expect_reg(ADDR_TAP_I, sign_extend24(want[23:0]), $sformatf("TAP_I of tap %0d", tap));
      expect_reg(ADDR_TAP_Q, sign_extend24(want[47:24]), $sformatf("TAP_Q of tap %0d", tap));
    end
    note(identity ? "readback: identity taps" : $sformatf("readback: taps after window %0d match", window));
  endtask

  // Read taps now and then during a held window, each of which must stay as the window found it
  task automatic check_taps_held(input int window, input int stream);
    logic [47:0] want;
    int tap;
    for (int i = 0; i < HELD_READS; i++) begin
      wait_clk(HELD_READ_GAP);
      if (u_sink.streams_started != stream) begin
        report_error($sformatf("testbench fault: window %0d streamed after %0d tap reads", window, i));
        return;
      end
      tap = held_taps[i % $size(held_taps)];
      want = tap_before(window, tap);
      write_reg(ADDR_TAP_SEL, tap);
      expect_reg(ADDR_TAP_I, sign_extend24(want[23:0]), $sformatf("TAP_I of tap %0d in held window %0d",
                                                                  tap, window));
      expect_reg(ADDR_TAP_Q, sign_extend24(want[47:24]), $sformatf("TAP_Q of tap %0d in held window %0d",
                                                                   tap, window));
    end
    note($sformatf("window %0d: %0d tap reads, each as the window found it", window, HELD_READS));
  endtask

  // Set the request for the next window while the estimator runs this one
  // The fabric reset needs a case with the default configuration, so that only the fabric's
  // own message after the reset can clear the core's copy.
  task automatic change_hold(input int window, input bit hold, input int clear_by);
    logic [31:0] status;
    if (hold) begin
      set_stage($sformatf("HOLD during window %0d", window));
      command(CMD_HOLD);
    end else if (clear_by == CLEAR_FABRIC_RESET) begin
      set_stage($sformatf("hresetn alone during window %0d", window));
      if (case_mu_shift != CTRL_DEFAULT || case_floor != FLOOR_DEFAULT) begin
        report_error("testbench: the hold case must use the default CTRL and FLOOR");
        return;
      end
      fabric_reset_pulse();
      expect_hold(0, "right after the fabric reset");
      wait_status(STATUS_RUNNING | STATUS_STOPPED | STATUS_CORE_RESET | STATUS_BUSY, STATUS_RUNNING,
                  "core still running after the fabric reset", status);
    end else begin
      set_stage($sformatf("%0s during window %0d", clear_by == CLEAR_BOTH_BITS ? "HOLD and RELEASE" : "RELEASE",
                          window));
      command(clear_by == CLEAR_BOTH_BITS ? CMD_HOLD | CMD_RELEASE : CMD_RELEASE);
    end
    expect_hold(hold, $sformatf("STATUS after the hold change in window %0d", window));
  endtask

  // Feed and check windows 0 to count - 1 of the loaded case, setting each window's hold
  // flag during the window before it. The first two windows go back to back, and every
  // later one waits for the first beat of the window two before it. Filler pairs follow
  // window 2, which the capture must drop and count while held window 1 runs.
  task automatic run_hold_windows(input int count, input int clear_by, output int drops);
    int base;
    base = u_sink.streams_done;
    drops = 0;
    for (int k = 0; k < count; k++)
      u_sink.expect_window(k);
    fork
      begin
        for (int k = 0; k < count; k++) begin
          if (k >= 2)
            wait (u_sink.streams_started >= base + k - 1);
          u_source.feed_case(k * PAIRS, PAIRS);
          note($sformatf("feeding window %0d", k));
          if (k == 2 && window_held(1)) begin
            u_source.feed_filler(HELD_DROPS);
            drops = HELD_DROPS;
          end
        end
      end
      begin
        for (int k = 0; k < count; k++) begin
          wait (u_source.last_pair_seen[k] && u_sink.streams_done >= base + k);
          wait_clk(TAKE_MARGIN);
          set_stage($sformatf("window %0d %0s", k, window_held(k) ? "held" : "adapts"));
          if (k + 1 < count && window_held(k + 1) != window_held(k))
            change_hold(k, window_held(k + 1), clear_by);
          if (window_held(k))
            check_taps_held(k, base + k);
          wait (u_sink.streams_done >= base + k + 1);
          check_window_registers(k);
        end
      end
    join
  endtask

  // Tests

  // Hold windows 1 and 2 of four, set during window 0 and cleared during window 2
  task automatic test_windows(input int clear_by);
    int drops;
    load_hold_case("hold/windows");
    set_watchdog((case_windows + 2) * 1024.0 * 48.0 * clk_period / 1000.0 + 300.0);
    set_stage("configure and start");
    configure(case_mu_shift, case_floor);
    if (case_flags[0])
      command(CMD_TAP_INIT);
    start_core(window_held(0) ? CMD_HOLD : 32'h0);
    expect_hold(window_held(0), "STATUS after START");
    run_hold_windows(case_windows, clear_by, drops);
    expect_reg(ADDR_DROPS, drops, "DROPS after the case");
    set_stage("stop and read the taps back");
    stop_core();
    check_readback(case_windows - 1, 0);
  endtask

  // HOLD with START in one write, HOLD and RELEASE in one write, TAP_INIT while held
  task automatic test_start();
    int drops;
    load_hold_case("hold/first");
    if (!window_held(0) || window_held(1)) begin
      report_error("testbench: the first hold case must hold window 0 and free window 1");
      finish_run();
    end
    set_watchdog((case_windows + 2) * 1024.0 * 48.0 * clk_period / 1000.0 + 300.0);
    set_stage("START and HOLD in one write");
    configure(case_mu_shift, case_floor);
    expect_hold(0, "STATUS before START");
    start_core(CMD_HOLD);
    expect_hold(1, "STATUS after START and HOLD");
    run_hold_windows(case_windows, CLEAR_BOTH_BITS, drops);
    expect_reg(ADDR_DROPS, drops, "DROPS after the case");

    set_stage("stop and read the taps back");
    stop_core();
    check_readback(case_windows - 1, 0);

    set_stage("TAP_INIT while held");
    command(CMD_HOLD);
    expect_status(STATUS_HOLD | STATUS_STOPPED, "STATUS after HOLD while stopped");
    command(CMD_TAP_INIT);
    expect_status(STATUS_HOLD | STATUS_STOPPED, "STATUS after TAP_INIT while held");
    check_readback(0, 1);
  endtask

  // Reset the core across a CMD write and return the write's response
  // With keep_reset the core stays in reset when the task returns.
  // A CTRL write of the case's MU_SHIFT goes first where behind is set.
  task automatic write_into_core_reset(input logic [31:0] bits, input real delay, input bit keep_reset,
                                       input bit behind, output int resp);
    int waits;
    real asserted;
    fork
      begin
        repeat (SWEEP_LEAD) @(posedge hclk);
        if (behind) begin
          u_ahb.burst_request[0] = '{addr: ADDR_CTRL, write: 1'b1, size: 3'd2, wdata: case_mu_shift,
                                     sel: 1'b1, other_waits: 0};
          u_ahb.burst_request[1] = '{addr: ADDR_CMD, write: 1'b1, size: 3'd2, wdata: bits, sel: 1'b1,
                                     other_waits: 0};
          u_ahb.run_burst(2);
          resp = u_ahb.burst_result[1].resp;
          if (u_ahb.burst_result[0].resp != RESP_OKAY)
            report_error($sformatf("CTRL write before the CMD write ended %0s",
                                   resp_name(u_ahb.burst_result[0].resp)));
        end else begin
          u_ahb.write(ADDR_CMD, bits, resp, waits);
        end
      end
      begin
        @(posedge hclk);
        #(delay);
        assert_core_reset();
        asserted = $realtime;
        if (!keep_reset) begin
          wait_until(asserted + RESET_LENGTH);
          release_core_reset();
        end
      end
    join
  endtask

  function automatic real sweep_delay(input int j, input int kind);
    return 0.5 + j * (kind == 2 ? SWEEP_STEP_BEHIND : SWEEP_STEP);
  endfunction

  function automatic string sweep_write(input int kind);
    case (kind)
      0: return "HOLD";
      1: return "RELEASE";
      default: return "HOLD behind CTRL";
    endcase
  endfunction

  // Reset the core in every ns of a HOLD and of a RELEASE write, and every 2 ns of a HOLD
  // write that waits behind a CTRL message (DR-23). A write that ends OKAY must load the
  // flag, one that ends with ERROR must leave it. The earliest reset that still ends a
  // HOLD write OKAY reaches the fabric in the data phase, so no message is sent. That point
  // is repeated, and the windows after it must keep the taps.
  task automatic test_core_reset();
    logic [31:0] bits;
    logic [31:0] status;
    int outcomes [3][2];
    int earliest;
    int resp;
    int drops;
    bit previous;
    bit want;
    load_hold_case("hold/first");
    if (!window_held(0) || window_held(1)) begin
      report_error("testbench: the first hold case must hold window 0 and free window 1");
      finish_run();
    end
    set_watchdog(3 * SWEEP_POINTS * 2.0 + (case_windows + 2) * 1024.0 * 48.0 * clk_period / 1000.0);
    configure(case_mu_shift, case_floor);
    outcomes = '{'{0, 0}, '{0, 0}, '{0, 0}};
    earliest = -1;

    for (int j = 0; j < SWEEP_POINTS; j++) begin
      for (int kind = 0; kind < 3; kind++) begin
        bits = kind == 1 ? CMD_RELEASE : CMD_HOLD;
        previous = kind == 1;
        set_stage($sformatf("core reset %0.1f ns into a %0s write", sweep_delay(j, kind), sweep_write(kind)));
        command(previous ? CMD_HOLD : CMD_RELEASE);
        expect_hold(previous, "STATUS before the sweep point");
        write_into_core_reset(bits, sweep_delay(j, kind), 0, kind == 2, resp);
        if (resp == RESP_ABORTED) begin
          report_error("testbench fault: the CMD write was cut");
          return;
        end
        outcomes[kind][resp]++;
        want = resp == RESP_OKAY ? bits == CMD_HOLD : previous;
        expect_hold(want, $sformatf("STATUS right after the write ended %0s", resp_name(resp)));
        wait_stopped("STATUS after the core reset");
        expect_hold(want, $sformatf("STATUS after the core reset, the write having ended %0s", resp_name(resp)));
        if (kind == 0 && resp == RESP_OKAY && earliest < 0)
          earliest = j;
      end
    end
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("%0s writes ended OKAY %0d and ERROR %0d times", sweep_write(kind),
                     outcomes[kind][RESP_OKAY], outcomes[kind][RESP_ERROR]));
      if (outcomes[kind][RESP_OKAY] == 0 || outcomes[kind][RESP_ERROR] == 0) begin
        report_error($sformatf("testbench fault: the %0s sweep did not reach both responses", sweep_write(kind)));
        return;
      end
    end

    // Repeat the earliest OKAY point with the core held in reset
    set_stage($sformatf("core reset %0.1f ns into a HOLD write, held in reset", sweep_delay(earliest, 0)));
    command(CMD_RELEASE);
    write_into_core_reset(CMD_HOLD, sweep_delay(earliest, 0), 1, 0, resp);
    if (resp != RESP_OKAY) begin
      report_error($sformatf("testbench fault: the repeated point ended %0s", resp_name(resp)));
      return;
    end
    wait_status(STATUS_CORE_RESET, STATUS_CORE_RESET, "CORE_RESET shown", status);
    expect_status(STATUS_HOLD | STATUS_CORE_RESET, "STATUS in the core reset after HOLD");
    write_expect(ADDR_CMD, CMD_RELEASE, RESP_ERROR, "RELEASE in the core reset");
    expect_status(STATUS_HOLD | STATUS_CORE_RESET, "STATUS in the core reset after a refused RELEASE");
    release_core_reset();
    wait_stopped("STATUS after the core reset");
    expect_status(STATUS_HOLD | STATUS_STOPPED, "STATUS after the core reset");
    windows_streamed = 0;

    // Start without HOLD, so the held window shows the request that the write loaded
    set_stage("windows after the core reset");
    start_core(32'h0);
    run_hold_windows(case_windows, CLEAR_RELEASE, drops);
    expect_reg(ADDR_DROPS, drops, "DROPS after the windows");
  endtask

  // Read STATUS right behind HOLD and RELEASE writes (DR-24)
  task automatic status_behind(input logic [31:0] first, input logic [31:0] bits, input bit want,
                               input string what);
    int count;
    count = 0;
    if (first != 0) begin
      u_ahb.burst_request[count] = '{addr: ADDR_CTRL, write: 1'b1, size: 3'd2, wdata: first, sel: 1'b1,
                                     other_waits: 0};
      count++;
    end
    u_ahb.burst_request[count] = '{addr: ADDR_CMD, write: 1'b1, size: 3'd2, wdata: bits, sel: 1'b1,
                                   other_waits: 0};
    u_ahb.burst_request[count + 1] = '{addr: ADDR_STATUS, write: 1'b0, size: 3'd2, wdata: 32'h0,
                                       sel: 1'b1, other_waits: 0};
    u_ahb.burst_request[count + 2] = '{addr: ADDR_STATUS, write: 1'b0, size: 3'd2, wdata: 32'h0,
                                       sel: 1'b1, other_waits: 0};
    u_ahb.run_burst(count + 3);
    for (int i = 0; i < count + 3; i++) begin
      if (u_ahb.burst_result[i].resp != RESP_OKAY)
        report_error($sformatf("%s: transfer %0d ended %0s", what, i, resp_name(u_ahb.burst_result[i].resp)));
    end
    if (first != 0 && u_ahb.burst_result[1].waits == 0)
      report_error($sformatf("%s: CMD write right behind a CTRL write took no wait state", what));
    for (int i = 1; i <= 2; i++) begin
      if (status_ok(u_ahb.burst_result[count + i].rdata, what)
          && u_ahb.burst_result[count + i].rdata[4] !== want)
        report_error($sformatf("%s: STATUS %0s the CMD write of 0x%0h reads 0x%h, want HOLD %0d", what,
                               i == 1 ? "right behind" : "two behind", bits,
                               u_ahb.burst_result[count + i].rdata, want));
    end
    wait_not_busy(what);
    expect_hold(want, $sformatf("%s, later", what));
  endtask

  task automatic test_status();
    logic [31:0] status;
    set_watchdog(300.0);
    set_stage("STATUS right behind CMD writes, core stopped");
    status_behind(0, CMD_HOLD, 1, "HOLD");
    status_behind(0, CMD_HOLD, 1, "HOLD while set");
    status_behind(0, CMD_RELEASE, 0, "RELEASE");
    status_behind(0, CMD_RELEASE, 0, "RELEASE while clear");
    status_behind(0, CMD_HOLD, 1, "HOLD again");
    status_behind(0, CMD_HOLD | CMD_RELEASE, 0, "HOLD and RELEASE");
    status_behind(0, CMD_TAP_INIT | CMD_HOLD, 1, "TAP_INIT and HOLD");
    status_behind(0, 32'h0, 1, "CMD of 0 while set");

    set_stage("STATUS right behind CMD writes that wait for a message");
    status_behind(32'h6, CMD_RELEASE, 0, "RELEASE behind CTRL");
    status_behind(32'h7, CMD_HOLD, 1, "HOLD behind CTRL");

    set_stage("STATUS right behind CMD writes, core running");
    status_behind(0, CMD_START | CMD_RELEASE, 0, "START and RELEASE");
    wait_status(STATUS_RUNNING | STATUS_STOPPED, STATUS_RUNNING, "START", status);
    status_behind(0, CMD_HOLD, 1, "HOLD while running");
    status_behind(32'h5, CMD_RELEASE, 0, "RELEASE behind CTRL while running");
    status_behind(0, CMD_STOP | CMD_HOLD, 1, "STOP and HOLD");
    wait_stopped("STOP");
    expect_status(STATUS_HOLD | STATUS_STOPPED, "STATUS at the end");
  endtask

  // Write CMD with a bad size or address, or to another slave, each of which must change nothing
  task automatic refused_writes(input bit set);
    logic [31:0] data;
    logic [2:0] bad_sizes [3] = '{3'd0, 3'd1, 3'd3};
    logic [31:0] bits;
    int resp;
    int waits;
    bits = set ? CMD_RELEASE : CMD_HOLD;
    foreach (bad_sizes[i]) begin
      u_ahb.transfer(ADDR_CMD, 1'b1, bits, bad_sizes[i], 1'b1, data, resp, waits);
      if (resp != RESP_ERROR)
        report_error($sformatf("CMD write of size %0d ended %0s", bad_sizes[i], resp_name(resp)));
      expect_hold(set, $sformatf("STATUS after a CMD write of size %0d", bad_sizes[i]));
    end
    for (int low = 1; low < 4; low++) begin
      u_ahb.transfer(ADDR_CMD | low, 1'b1, bits, 3'd2, 1'b1, data, resp, waits);
      if (resp != RESP_ERROR)
        report_error($sformatf("unaligned write to 0x%h ended %0s", ADDR_CMD | low, resp_name(resp)));
      expect_hold(set, $sformatf("STATUS after an unaligned write to 0x%h", ADDR_CMD | low));
    end
    u_ahb.transfer(ADDR_CMD, 1'b1, bits, 3'd2, 1'b0, data, resp, waits);
    expect_hold(set, "STATUS after a CMD write to another slave");
    u_ahb.transfer(ADDR_STATUS, 1'b1, set ? 32'h0 : 32'hFFFF_FFFF, 3'd2, 1'b1, data, resp, waits);
    expect_hold(set, "STATUS after a write to STATUS");
  endtask

  // The request flag: both bits, writes that end with ERROR, CORE_RESET and hresetn
  task automatic test_flag();
    logic [31:0] status;
    int resp;
    int waits;
    set_watchdog(400.0);

    set_stage("request after reset");
    expect_status(STATUS_STOPPED, "STATUS after reset");
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    expect_reg(ADDR_CMD, 32'h0, "CMD reads 0");

    set_stage("HOLD and RELEASE in one write");
    command(CMD_HOLD | CMD_RELEASE);
    expect_status(STATUS_STOPPED, "STATUS after HOLD and RELEASE with the request clear");
    command(CMD_HOLD);
    expect_status(STATUS_HOLD | STATUS_STOPPED, "STATUS after HOLD");
    expect_reg(ADDR_CMD, 32'h0, "CMD reads 0 while held");
    command(CMD_HOLD | CMD_RELEASE);
    expect_status(STATUS_STOPPED, "STATUS after HOLD and RELEASE with the request set");

    set_stage("commands and other bits keep the request");
    command(CMD_HOLD);
    command(32'h0);
    expect_hold(1, "STATUS after a CMD write of 0");
    command(CMD_STOP);
    expect_hold(1, "STATUS after STOP");
    command(CMD_TAP_INIT);
    expect_hold(1, "STATUS after TAP_INIT");
    command(32'hFFFF_FFE0);
    expect_hold(1, "STATUS after a CMD write of the bits above RELEASE");
    command(32'hFFFF_FFF0);
    expect_hold(0, "STATUS after RELEASE with the bits above it");
    command(32'hFFFF_FFE8);
    expect_hold(1, "STATUS after HOLD with the bits above RELEASE");
    write_reg(ADDR_CTRL, 32'h9);
    write_reg(ADDR_FLOOR, 32'h1234);
    write_reg(ADDR_TAP_SEL, 32'h3);
    command(CMD_RELEASE);
    expect_reg(ADDR_CTRL, 32'h9, "CTRL after HOLD and RELEASE");
    expect_reg(ADDR_FLOOR, 32'h1234, "FLOOR after HOLD and RELEASE");
    expect_reg(ADDR_TAP_SEL, 32'h3, "TAP_SEL after HOLD and RELEASE");

    set_stage("writes that end with ERROR or go elsewhere");
    refused_writes(0);
    command(CMD_HOLD);
    refused_writes(1);

    // Hold the core in reset, where a CMD write ends with ERROR
    set_stage("CMD writes while CORE_RESET is 1");
    assert_core_reset();
    wait_status(STATUS_CORE_RESET, STATUS_CORE_RESET, "CORE_RESET shown", status);
    expect_status(STATUS_HOLD | STATUS_CORE_RESET, "STATUS in the core reset while held");
    write_expect(ADDR_CMD, CMD_RELEASE, RESP_ERROR, "RELEASE in the core reset");
    expect_status(STATUS_HOLD | STATUS_CORE_RESET, "STATUS after RELEASE in the core reset");
    write_expect(ADDR_CMD, CMD_HOLD | CMD_RELEASE, RESP_ERROR, "HOLD and RELEASE in the core reset");
    expect_status(STATUS_HOLD | STATUS_CORE_RESET, "STATUS after HOLD and RELEASE in the core reset");
    release_core_reset();
    wait_stopped("STATUS after the core reset");
    expect_status(STATUS_HOLD | STATUS_STOPPED, "STATUS after the core reset while held");
    command(CMD_RELEASE);
    assert_core_reset();
    wait_status(STATUS_CORE_RESET, STATUS_CORE_RESET, "CORE_RESET shown", status);
    write_expect(ADDR_CMD, CMD_HOLD, RESP_ERROR, "HOLD in the core reset");
    expect_status(STATUS_CORE_RESET, "STATUS after HOLD in the core reset");
    release_core_reset();
    wait_stopped("STATUS after the core reset");
    expect_status(STATUS_STOPPED, "STATUS after the core reset while clear");

    // Reset the fabric alone with the request set, then write HOLD in its first cycle
    set_stage("hresetn clears the request");
    command(CMD_HOLD);
    @(posedge hclk);
    #0.5;
    assert_fabric_reset();
    u_ahb.idle_cycles(2);
    release_fabric_reset();
    expect_status(STATUS_CORE_RESET, "STATUS right after the fabric reset");
    wait_stopped("STATUS after the fabric reset");
    expect_status(STATUS_STOPPED, "STATUS after the fabric reset");
    command(CMD_HOLD);
    @(posedge hclk);
    #0.5;
    assert_fabric_reset();
    wait_until(fabric_reset_time + RESET_LENGTH - 1.0);
    fork
      release_fabric_reset();
      u_ahb.write(ADDR_CMD, CMD_HOLD, resp, waits);
    join
    if (resp != RESP_ERROR)
      report_error($sformatf("HOLD in the first cycle after hresetn ended %0s, want ERROR", resp_name(resp)));
    expect_hold(0, "STATUS after HOLD in the first cycle after hresetn");
    wait_stopped("STATUS after the fabric reset");
    expect_status(STATUS_STOPPED, "STATUS at the end");
  endtask

  // Main sequence

  initial begin
    real hclk_offset;
    logic [31:0] id_value;
    int resp;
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
    set_watchdog(2000.0);

    // Assert both resets at power-on, before the first clock edge
    set_stage("power-on reset");
    rst_n = 1'b0;
    hresetn = 1'b0;
    #1;
    both_resets_pulse();
    wait_stopped("STATUS after the power-on reset");
    read_reg(ADDR_ID, id_value, resp);
    if (resp != RESP_OKAY || id_value !== ID_VALUE) begin
      report_error($sformatf("ID 0x%h, want 0x%h", id_value, ID_VALUE));
      finish_run();
    end

    case (test_name)
      "windows": test_windows(CLEAR_RELEASE);
      "fabric_reset": test_windows(CLEAR_FABRIC_RESET);
      "start": test_start();
      "core_reset": test_core_reset();
      "status": test_status();
      "flag": test_flag();
      default: report_error($sformatf("unknown test '%s'", test_name));
    endcase
    wait_clk(20);
    finish_run();
  end
endmodule
