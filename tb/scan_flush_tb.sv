// dpd_est scan shift of the routed netlist

module scan_flush_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 6;
  localparam real HALF_PERIOD = 20.0;
  localparam int FLUSH_MARGIN = 16;
  localparam int REPORT_LIMIT = 5;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [5:0] scan_in = 6'h00;
  logic [5:0] scan_out;

  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [47:0] m_tap_tdata;
  logic m_tap_tvalid;
  logic m_tap_tlast;
  logic s_fwd_tready;
  logic s_fb_tready;

  int expected_length [CHAINS];
  int measured_length [CHAINS];
  bit chain_good [CHAINS];
  int errors = 0;
  int longest = 0;

  // Hold shift mode with both resets inactive and the functional inputs idle
  dpd_est dut (
    .clk(clk),
    .rst_n(1'b1),
    .s_fwd_tdata(32'h0),
    .s_fwd_tvalid(1'b0),
    .s_fwd_tready(s_fwd_tready),
    .s_fb_tdata(32'h0),
    .s_fb_tvalid(1'b0),
    .s_fb_tready(s_fb_tready),
    .m_tap_tdata(m_tap_tdata),
    .m_tap_tvalid(m_tap_tvalid),
    .m_tap_tlast(m_tap_tlast),
    .m_tap_tready(1'b0),
    .hclk(hclk),
    .hresetn(1'b1),
    .hsel(1'b0),
    .haddr(8'h00),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hwdata(32'h0),
    .hready(1'b1),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Toggle both clocks in one assignment so that neither leads the other
  always #(HALF_PERIOD) {clk, hclk} = ~{clk, hclk};

  function automatic void fail(string message);
    errors++;
    $display("FAIL %s", message);
  endfunction

  // Step the pseudo-random pattern (32-bit xorshift)
  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Check that the chains not under test still shift out zeros
  task automatic check_quiet(int active, string phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain != active && chain_good[chain] && scan_out[chain] !== 1'b0) begin
        fail($sformatf("chain %0d: scan_out[%0d] is %b during the %s of chain %0d",
                       chain, chain, scan_out[chain], phase, active));
        chain_good[chain] = 1'b0;
      end
    end
  endtask

  // Drive the next bits and wait for the falling edge
  task automatic shift(logic [5:0] bits);
    scan_in = bits;
    @(negedge clk);
  endtask

  // Time a single 1 through the chain
  task automatic measure_length(int chain);
    int limit = expected_length[chain] + FLUSH_MARGIN;
    bit unknown = 1'b0;

    measured_length[chain] = 0;
    shift(6'h01 << chain);
    for (int cycle = 1; cycle <= limit; cycle++) begin
      check_quiet(chain, "length measurement");
      if (scan_out[chain] === 1'b1) begin
        measured_length[chain] = cycle;
        break;
      end
      if (scan_out[chain] !== 1'b0) begin
        fail($sformatf("chain %0d: scan_out is %b after %0d cycles of the single 1",
                       chain, scan_out[chain], cycle));
        unknown = 1'b1;
        break;
      end
      if (cycle < limit) begin
        shift(6'h00);
      end
    end

    if (measured_length[chain] == 0) begin
      if (!unknown) begin
        fail($sformatf("chain %0d: the single 1 did not arrive within %0d cycles", chain, limit));
      end
      chain_good[chain] = 1'b0;
    end else if (measured_length[chain] != expected_length[chain]) begin
      fail($sformatf("chain %0d: length %0d, the chain list gives %0d",
                     chain, measured_length[chain], expected_length[chain]));
      chain_good[chain] = 1'b0;
    end
    $display("scan: chain %0d length %0d (chain list %0d)",
             chain, measured_length[chain], expected_length[chain]);
  endtask

  // Shift twice the length in random bits, then zeros until every bit is out
  task automatic compare_pattern(int chain);
    int length = expected_length[chain];
    int pattern_bits = 2 * length;
    logic sent [$];
    logic [31:0] state = 32'h1234_5678 + 32'(chain) * 32'h9e37_79b9;
    int mismatches = 0;

    for (int cycle = 0; cycle < pattern_bits + length; cycle++) begin
      logic bit_in = 1'b0;

      if (cycle < pattern_bits) begin
        state = next_random(state);
        bit_in = state[0];
      end
      sent.push_back(bit_in);
      shift(6'(bit_in) << chain);
      check_quiet(chain, "pattern");

      if (sent.size() >= length) begin
        logic bit_out = sent.pop_front();
        if (scan_out[chain] !== bit_out) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            fail($sformatf("chain %0d: bit %0d of the pattern came out as %b, sent %b",
                           chain, cycle - length + 1, scan_out[chain], bit_out));
          end
        end
      end
    end

    if (mismatches > 0) begin
      chain_good[chain] = 1'b0;
      if (mismatches > REPORT_LIMIT) begin
        errors += mismatches - REPORT_LIMIT;
      end
    end
    $display("scan: chain %0d pattern of %0d bits, %0d mismatches", chain, pattern_bits, mismatches);
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);

    // Read the expected lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), expected_length[chain])
          || expected_length[chain] <= 0) begin
        fail($sformatf("chain %0d: no expected length (+length_%0d=N)", chain, chain));
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end

    if (errors == 0) begin
      // Flush every chain with zeros
      @(negedge clk);
      repeat (longest + FLUSH_MARGIN) begin
        shift(6'h00);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_good[chain] = scan_out[chain] === 1'b0;
        if (!chain_good[chain]) begin
          fail($sformatf("chain %0d: scan_out is %b after %0d zeros",
                         chain, scan_out[chain], longest + FLUSH_MARGIN));
        end
      end
      $display("scan: flushed all chains with %0d zeros", longest + FLUSH_MARGIN);

      // Measure and compare one chain at a time
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_good[chain]) begin
          measure_length(chain);
        end
        if (chain_good[chain]) begin
          compare_pattern(chain);
        end
        $display("scan: chain %0d %s at %0t", chain, chain_good[chain] ? "passed" : "failed", $time);
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("scan: error count %0d", errors);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
