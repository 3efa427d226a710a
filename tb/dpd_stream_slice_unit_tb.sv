// Stream register slice unit test

module dpd_stream_slice_unit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH = 49;
  localparam int FULL_RATE_CYCLES = 1000;
  localparam int SETTLE_EDGES = 2;

  int seed = 1;
  int errors = 0;
  int max_errors = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic [WIDTH-1:0] s_data = '0;
  logic             s_valid = 1'b0;
  logic             s_ready;
  logic [WIDTH-1:0] m_data;
  logic             m_valid;
  logic             m_ready = 1'b0;

  dpd_stream_slice #(
      .WIDTH (WIDTH)
  ) dut (
      .clk     (clk),
      .rst_n   (rst_n),
      .s_data  (s_data),
      .s_valid (s_valid),
      .s_ready (s_ready),
      .m_data  (m_data),
      .m_valid (m_valid),
      .m_ready (m_ready)
  );

  function automatic void fail(input string text);
    errors++;
    $error("FAIL: [%0.1f ns] %s", $realtime, text);
    if (errors >= max_errors) begin
      $display("SLICE UNIT FAIL");
      $finish;
    end
  endfunction

  // Reference queue and counts
  logic [WIDTH-1:0] expected[$];
  logic [WIDTH-1:0] last_m_data = '0;
  logic [WIDTH-1:0] last_s_data = '0;
  bit               last_stalled = 0;
  bit               last_waiting = 0;
  bit               full_rate = 0;
  int               full_rate_edge = 0;
  int               full_rate_words = 0;
  int               sent = 0;
  int               received = 0;
  int               parked = 0;
  int               refused = 0;
  int               stalled = 0;
  int               resets = 0;

  // Check both sides at each clock edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (last_stalled && !m_valid)
        fail("m_valid fell while m_ready was low");
      else if (last_stalled && m_data !== last_m_data)
        fail($sformatf("m_data moved from 0x%013h to 0x%013h while m_ready was low", last_m_data, m_data));
      if (last_waiting && (!s_valid || s_data !== last_s_data))
        fail("assumption: the source dropped or changed a word that was not taken");

      if (s_valid && s_ready) begin
        expected.push_back(s_data);
        sent++;
        if (m_valid && !m_ready)
          parked++;
      end
      if (s_valid && !s_ready)
        refused++;
      if (m_valid && !m_ready)
        stalled++;

      if (m_valid && m_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("word 0x%013h delivered with no word outstanding", m_data));
        end else if (m_data !== expected[0]) begin
          fail($sformatf("word %0d delivered as 0x%013h, sent as 0x%013h", received, m_data, expected[0]));
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
        end
        received++;
      end

      if (full_rate) begin
        full_rate_edge++;
        if (full_rate_edge > SETTLE_EDGES) begin
          if (!(s_valid && s_ready))
            fail($sformatf("s_ready low in cycle %0d at full rate", full_rate_edge));
          else if (!(m_valid && m_ready))
            fail($sformatf("no word delivered in cycle %0d at full rate", full_rate_edge));
          else
            full_rate_words++;
        end
      end
    end
    last_stalled = rst_n && m_valid && !m_ready;
    last_m_data = m_data;
    last_waiting = rst_n && s_valid && !s_ready;
    last_s_data = s_data;
  end

  // Check that the outputs move only on a clock edge or the reset
  // The stimulus toggles m_ready, s_valid and s_data between edges, so an output that
  // follows any of them combinationally moves there.
  realtime edge_time = 0;
  realtime reset_time = 0;

  always @(posedge clk) edge_time = $realtime;
  always @(negedge rst_n) reset_time = $realtime;

  always @(s_ready) begin
    if ($realtime != edge_time && $realtime != reset_time)
      fail($sformatf("s_ready moved to %0b %0.3f ns after the clock edge", s_ready, $realtime - edge_time));
  end

  always @(m_valid or m_data) begin
    if ($realtime != edge_time && $realtime != reset_time)
      fail($sformatf("m_valid or m_data moved %0.3f ns after the clock edge", $realtime - edge_time));
  end

  function automatic logic [WIDTH-1:0] random_word();
    return WIDTH'({$urandom, $urandom});
  endfunction

  // Drive one cycle
  // Both sides first take the opposite of their value for the cycle and then the value.
  // A source word that the next edge will not take is kept.
  task automatic drive(input bit valid, input bit ready);
    logic [WIDTH-1:0] data;
    bit               keep;
    @(negedge clk);
    keep = s_valid && !s_ready;
    data = keep ? s_data : random_word();
    @(posedge clk);
    #1;
    m_ready = !ready;
    s_valid = !(valid || keep);
    s_data = random_word();
    #2;
    m_ready = ready;
    s_valid = valid || keep;
    s_data = data;
  endtask

  // Run random traffic
  task automatic traffic(input int cycles, input int valid_percent, input int ready_percent);
    int ready_hold = 0;
    bit ready;
    repeat (cycles) begin
      if (ready_hold > 0) begin
        ready_hold--;
        ready = 0;
      end else if ($urandom_range(0, 199) == 0) begin
        ready_hold = $urandom_range(10, 60);
        ready = 0;
      end else begin
        ready = ($urandom_range(0, 99) < ready_percent);
      end
      drive($urandom_range(0, 99) < valid_percent, ready);
    end
  endtask

  // Reset with words in flight
  task automatic do_reset();
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    s_valid = 1'b0;
    m_ready = 1'b0;
    expected.delete();
    repeat (3) @(posedge clk);
    #1;
    if (m_valid !== 1'b0 || s_ready !== 1'b1)
      fail($sformatf("in reset m_valid is %b and s_ready is %b", m_valid, s_ready));
    #1;
    rst_n = 1'b1;
    resets++;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    $display("slice unit: seed %0d, WIDTH %0d", seed, WIDTH);

    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;

    $display("slice unit: random traffic");
    traffic(3000, 50, 50);
    traffic(3000, 90, 30);
    traffic(3000, 30, 90);
    traffic(3000, 100, 60);
    traffic(3000, 70, 100);

    $display("slice unit: reset with words in flight");
    traffic(200, 100, 20);
    do_reset();
    traffic(3000, 80, 50);

    $display("slice unit: full rate");
    full_rate = 1;
    full_rate_edge = 0;
    full_rate_words = 0;
    repeat (FULL_RATE_CYCLES) drive(1, 1);
    @(negedge clk);
    full_rate = 0;
    $display("slice unit: %0d words in %0d cycles at full rate", full_rate_words,
             full_rate_edge - SETTLE_EDGES);
    if (full_rate_edge != FULL_RATE_CYCLES || full_rate_words != full_rate_edge - SETTLE_EDGES)
      fail("full rate not reached");

    $display("slice unit: drain");
    repeat (4) drive(0, 1);
    @(negedge clk);
    if (expected.size() != 0)
      fail($sformatf("%0d words sent and never delivered", expected.size()));
    if (m_valid)
      fail("m_valid still high after the drain");

    $display("slice unit: %0d words sent, %0d delivered, %0d parked in the skid register, %0d refused, %0d stalled cycles, %0d resets",
             sent, received, parked, refused, stalled, resets);
    if (parked < 100 || refused < 100 || stalled < 1000 || resets == 0)
      fail("the run missed parked words, refused words, stalls or the reset");
    if (errors == 0)
      $display("SLICE UNIT PASS");
    else
      $display("SLICE UNIT FAIL");
    $finish;
  end

  // End a run that hangs
  initial begin
    #(2ms);
    fail("watchdog: the run hangs");
    $display("SLICE UNIT FAIL");
    $finish;
  end

endmodule
