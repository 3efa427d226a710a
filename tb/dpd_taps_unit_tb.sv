// Tap unit against the released tap unit

module dpd_taps_unit_tb #(
    parameter int LANES = 1
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int GROUPS = 24 / LANES;
  localparam int TAPS = 24;
  localparam logic signed [23:0] TAP_MAX = 24'sh7F_FFFF;

  int seed = 1;
  int streams_wanted = 40;
  int errors = 0;
  int max_errors = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Shared inputs
  logic [3:0]          mu_shift = '0;
  logic [6:0]          newest_sign = '0;
  logic                hist_shift = 1'b0;
  logic [8*14-1:0]     h = '0;
  logic                sign_en = 1'b0;
  logic [4:0]          sign_group = '0;
  logic                apply = 1'b0;
  logic                tap_init = 1'b0;
  logic                stream_start = 1'b0;
  logic [4:0]          tap_rd_index = '0;

  // Outputs of the unit under test and of the released unit
  logic [LANES*16-1:0] new_op_re;
  logic [LANES*16-1:0] new_op_im;
  logic                new_done;
  logic [47:0]         new_rd_data;
  logic [47:0]         new_tdata;
  logic                new_tvalid;
  logic                new_tlast;
  logic                new_tready = 1'b0;

  logic [LANES*16-1:0] old_op_re;
  logic [LANES*16-1:0] old_op_im;
  logic                old_done;
  logic [47:0]         old_rd_data;
  logic [47:0]         old_tdata;
  logic                old_tvalid;
  logic                old_tlast;
  logic                old_tready = 1'b0;

  dpd_taps #(
      .LANES (LANES)
  ) u_new (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .mu_shift     (mu_shift),
      .hold         (1'b0),
      .newest_sign  (newest_sign),
      .hist_shift   (hist_shift),
      .h            (h),
      .sign_en      (sign_en),
      .sign_group   (sign_group),
      .apply        (apply),
      .tap_init     (tap_init),
      .op_re        (new_op_re),
      .op_im        (new_op_im),
      .stream_start (stream_start),
      .stream_done  (new_done),
      .tap_rd_index (tap_rd_index),
      .tap_rd_data  (new_rd_data),
      .m_tap_tdata  (new_tdata),
      .m_tap_tvalid (new_tvalid),
      .m_tap_tlast  (new_tlast),
      .m_tap_tready (new_tready)
  );

  dpd_taps_released #(
      .LANES (LANES)
  ) u_old (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .mu_shift     (mu_shift),
      .newest_sign  (newest_sign),
      .hist_shift   (hist_shift),
      .h            (h),
      .sign_en      (sign_en),
      .sign_group   (sign_group),
      .apply        (apply),
      .tap_init     (tap_init),
      .op_re        (old_op_re),
      .op_im        (old_op_im),
      .stream_start (stream_start),
      .stream_done  (old_done),
      .tap_rd_index (tap_rd_index),
      .tap_rd_data  (old_rd_data),
      .m_tap_tdata  (old_tdata),
      .m_tap_tvalid (old_tvalid),
      .m_tap_tlast  (old_tlast),
      .m_tap_tready (old_tready)
  );

  function automatic void fail(input string text);
    errors++;
    $error("FAIL: [%0t] %s", $time, text);
    if (errors >= max_errors) begin
      $display("UNIT FAIL");
      $finish;
    end
  endfunction

  // Stream bookkeeping, cleared by a reset
  // busy runs from stream_start until both units have sent stream_done.
  bit          busy = 0;
  bit          new_finished = 0;
  bit          old_finished = 0;
  int          quiet = 0;
  logic [47:0] new_beats [$];
  logic [47:0] old_beats [$];
  logic [47:0] want_beats [$];
  int          new_count = 0;
  int          old_count = 0;
  int          streams = 0;

  // Count what the run covers
  int updates = 0;
  int inits = 0;
  int stalls = 0;
  int saturated = 0;
  int high_reads = 0;
  int resets = 0;

  // Form the expected beats from the released unit's taps
  function automatic logic signed [23:0] sat24(input logic signed [25:0] value);
    if (value > 26'(TAP_MAX))
      return TAP_MAX;
    if (value < -26'(TAP_MAX))
      return -TAP_MAX;
    return value[23:0];
  endfunction

  task automatic expect_stream();
    logic signed [25:0] sum_re;
    logic signed [25:0] sum_im;
    want_beats.delete();
    for (int tap = 0; tap < TAPS; tap++) begin
      if (tap < 4) begin
        sum_re = 26'(u_old.tap_re[tap]);
        sum_im = 26'(u_old.tap_im[tap]);
        for (int k = 2; k <= 6; k++) begin
          sum_re -= (26'(u_old.tap_re[4*(k-1) + tap]) + (26'sd1 <<< k)) >>> (k + 1);
          sum_im -= (26'(u_old.tap_im[4*(k-1) + tap]) + (26'sd1 <<< k)) >>> (k + 1);
        end
        if (sat24(sum_re) != sum_re[23:0] || sat24(sum_im) != sum_im[23:0])
          saturated++;
        want_beats.push_back({sat24(sum_im), sat24(sum_re)});
      end else begin
        want_beats.push_back({u_old.tap_im[tap], u_old.tap_re[tap]});
      end
    end
  endtask

  // Check the assumptions of the new unit on its inputs
  // The stream reads taps from the cycle after stream_start, so no update or TAP_INIT may
  // be written after the stream_start cycle, and no stream may start during another.
  logic apply_q = 1'b0;
  bit   in_stream = 0;
  bit   new_ended = 0;
  bit   old_ended = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_stream = 0;
    end else begin
      if (stream_start && in_stream)
        fail("assumption: stream_start while a stream is in progress");
      if (stream_start && (apply_q || (sign_en && apply) || tap_init))
        fail("assumption: stream_start with an update or TAP_INIT still to be written");
      if (in_stream && ((sign_en && apply) || tap_init))
        fail("assumption: update or TAP_INIT during a stream");
      if (stream_start) begin
        in_stream = 1;
        new_ended = 0;
        old_ended = 0;
      end
      new_ended |= new_done;
      old_ended |= old_done;
      if (in_stream && new_ended && old_ended)
        in_stream = 0;
    end
    apply_q <= sign_en && apply;
  end

  // Compare the ports that do not depend on the stream timing
  always @(posedge clk) begin
    if (rst_n) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (u_new.tap_re[tap] !== u_old.tap_re[tap] || u_new.tap_im[tap] !== u_old.tap_im[tap])
          fail($sformatf("tap %0d is %h %h, released unit %h %h", tap, u_new.tap_im[tap],
                         u_new.tap_re[tap], u_old.tap_im[tap], u_old.tap_re[tap]));
      end
      if (new_rd_data !== old_rd_data)
        fail($sformatf("readback %h, released unit %h", new_rd_data, old_rd_data));
      if (!busy && quiet >= 3 && (new_op_re !== old_op_re || new_op_im !== old_op_im))
        fail($sformatf("lane operand %h %h, released unit %h %h", new_op_im, new_op_re, old_op_im,
                       old_op_re));
    end
  end

  // Take and check the beats of both units
  logic [47:0] new_held_data;
  logic        new_held_last;
  bit          new_held = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      new_held = 0;
    end else begin
      if (new_held && (!new_tvalid || new_tdata !== new_held_data || new_tlast !== new_held_last))
        fail("the unit changed a beat that was not taken");
      new_held = new_tvalid && !new_tready;
      new_held_data = new_tdata;
      new_held_last = new_tlast;
      if (new_tvalid && !new_tready)
        stalls++;
      if (new_tvalid && new_tready) begin
        if (!busy)
          fail("beat with no stream started");
        if (new_tlast !== (new_count == TAPS - 1))
          fail($sformatf("beat %0d with tlast %b", new_count, new_tlast));
        new_beats.push_back(new_tdata);
        new_count++;
      end
      if (old_tvalid && old_tready) begin
        old_beats.push_back(old_tdata);
        old_count++;
      end
      if (new_done)
        new_finished = 1;
      if (old_done)
        old_finished = 1;
      while (new_beats.size() > 0 && old_beats.size() > 0) begin
        if (new_beats[0] !== old_beats[0])
          fail($sformatf("beat %0d is %h, released unit %h", new_count - new_beats.size(),
                         new_beats[0], old_beats[0]));
        if (want_beats.size() > 0) begin
          if (new_beats[0] !== want_beats[0])
            fail($sformatf("beat %0d is %h, conversion gives %h", new_count - new_beats.size(),
                           new_beats[0], want_beats[0]));
          void'(want_beats.pop_front());
        end
        void'(new_beats.pop_front());
        void'(old_beats.pop_front());
      end
      if (busy && new_finished && old_finished) begin
        if (new_count != TAPS || old_count != TAPS)
          fail($sformatf("stream of %0d beats, released unit %0d", new_count, old_count));
        busy = 0;
        streams++;
        if (streams % 10 == 0)
          $display("taps unit: %0d streams, %0d updates, %0d TAP_INIT, %0d stalled cycles", streams,
                   updates, inits, stalls);
      end
      quiet = busy ? 0 : quiet + 1;
    end
  end

  // Check stream_done against the last beat
  logic new_last_taken = 1'b0;

  always @(posedge clk) begin
    if (rst_n && new_done !== new_last_taken)
      fail($sformatf("stream_done %b one cycle after a last beat taken %b", new_done, new_last_taken));
    new_last_taken <= rst_n && new_tvalid && new_tready && new_tlast;
  end

  // Drive random solutions of mixed size
  function automatic logic [13:0] random_h();
    case ($urandom_range(0, 3))
      0: return 14'($urandom_range(0, 16383));
      1: return 14'($signed($urandom_range(0, 64)) - 32);
      2: return $urandom_range(0, 1) ? 14'h1FFF : 14'h2000;
      default: return 14'($signed($urandom_range(0, 8192)) - 4096);
    endcase
  endfunction

  // A push stretch holds the signs and the solution, so that the orders part and saturate
  bit              push = 0;
  logic [6:0]      push_sign;
  logic [8*14-1:0] push_h;

  task automatic drive_update_inputs(input bit allow_apply);
    newest_sign = push ? push_sign : 7'($urandom);
    hist_shift = ($urandom_range(0, 9) == 0);
    for (int p = 0; p < 8; p++)
      h[p*14 +: 14] = push ? push_h[p*14 +: 14] : random_h();
    sign_en = ($urandom_range(0, 9) < 8);
    apply = allow_apply && ($urandom_range(0, 9) < 8);
    tap_rd_index = 5'($urandom);
    if (tap_rd_index >= 5'(TAPS))
      high_reads++;
  endtask

  // Sweep the groups like a slot, with an occasional random group
  int sweep = 0;

  task automatic next_group();
    if ($urandom_range(0, 19) == 0) begin
      sign_group = 5'($urandom);
    end else begin
      sign_group = 5'(sweep);
      sweep = (sweep + 1) % (GROUPS + $urandom_range(0, 2));
    end
  endtask

  // Stall each stream at random, sometimes for long
  int ready_percent = 100;
  int new_hold = 0;
  int old_hold = 0;

  always @(negedge clk) begin
    if ($urandom_range(0, 99) == 0)
      new_hold = $urandom_range(10, 60);
    if ($urandom_range(0, 99) == 0)
      old_hold = $urandom_range(10, 60);
    new_tready <= (new_hold == 0) && ($urandom_range(0, 99) < ready_percent);
    old_tready <= (old_hold == 0) && ($urandom_range(0, 99) < ready_percent);
    if (new_hold > 0)
      new_hold--;
    if (old_hold > 0)
      old_hold--;
  end

  task automatic do_reset();
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    busy = 0;
    new_finished = 0;
    old_finished = 0;
    new_beats.delete();
    old_beats.delete();
    want_beats.delete();
    new_count = 0;
    old_count = 0;
    resets++;
    rst_n = 1'b1;
  endtask

  // Run update stretches and streams until enough streams have passed
  initial begin
    int stretch;
    bit reset_done;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("streams=%d", streams_wanted));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    $display("taps unit: LANES=%0d, seed %0d, %0d streams", LANES, seed, streams_wanted);
    reset_done = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (streams < streams_wanted) begin
      mu_shift = 4'($urandom_range(0, 15));
      if ($urandom_range(0, 3) == 0)
        mu_shift = 4'd0;
      push = ($urandom_range(0, 3) == 0);
      if (push) begin
        mu_shift = 4'($urandom_range(0, 2));
        push_sign = 7'($urandom);
        for (int p = 0; p < 8; p++)
          push_h[p*14 +: 14] = $urandom_range(0, 1) ? 14'h1FFF : 14'h2001;
      end

      // Update stretch
      stretch = $urandom_range(30, 400);
      for (int cycle = 0; cycle < stretch; cycle++) begin
        @(negedge clk);
        drive_update_inputs(1);
        next_group();
        tap_init = ($urandom_range(0, 299) == 0);
        if (tap_init)
          inits++;
        if (sign_en && apply)
          updates++;
      end

      // Keep the last cycle before stream_start free of updates
      @(negedge clk);
      drive_update_inputs(0);
      next_group();
      tap_init = ($urandom_range(0, 9) == 0);

      // Stream with random stalls and nothing written
      @(negedge clk);
      drive_update_inputs(0);
      tap_init = 1'b0;
      stream_start = 1'b1;
      busy = 1;
      new_finished = 0;
      old_finished = 0;
      new_count = 0;
      old_count = 0;
      case ($urandom_range(0, 2))
        0: ready_percent = 100;
        1: ready_percent = 70;
        default: ready_percent = 25;
      endcase
      @(negedge clk);
      expect_stream();
      stream_start = 1'b0;

      // Reset once in the middle of a stream
      if (!reset_done && streams >= streams_wanted / 2) begin
        repeat ($urandom_range(0, 40)) begin
          @(negedge clk);
          drive_update_inputs(0);
        end
        reset_done = 1;
        do_reset();
        continue;
      end
      while (busy) begin
        @(negedge clk);
        drive_update_inputs(0);
        next_group();
      end
    end
    repeat (4) @(negedge clk);
    $display("taps unit: %0d streams, %0d updates, %0d TAP_INIT, %0d stalled cycles, %0d saturated order-1 beats, %0d reads above tap 23, %0d resets",
             streams, updates, inits, stalls, saturated, high_reads, resets);
    if (saturated == 0)
      fail("no order-1 beat saturated");
    if (stalls == 0 || inits == 0 || resets == 0)
      fail("the run missed stalls, TAP_INIT or the reset");
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  // End a run that hangs
  initial begin
    #(5ms);
    fail("watchdog: the run hangs");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
