// Solver unit testbench

module dpd_dcd_unit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOT_CYCLES = 40;
  localparam int SOLVE_CYCLE = 21;
  localparam int WINDOW_SLOTS = 64;
  localparam int HALF_PERIOD_PS = 4237;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] mu_shift = '0;
  logic [19:0] floor_level = '0;
  logic [31:0] err_power = '0;
  logic [16*21-1:0] a_re = '0;
  logic [16*21-1:0] a_im = '0;
  logic win_clear = 1'b0;
  logic slot_begin = 1'b0;
  logic solve_start = 1'b0;
  logic signed [23:0] e0_re = '0;
  logic signed [23:0] e0_im = '0;
  logic [8*14-1:0] h_unit;
  logic [8*14-1:0] h_released;

  dpd_dcd dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .mu_shift(mu_shift),
    .floor_level(floor_level),
    .err_power(err_power),
    .a_re(a_re),
    .a_im(a_im),
    .win_clear(win_clear),
    .slot_begin(slot_begin),
    .solve_start(solve_start),
    .e0_re(e0_re),
    .e0_im(e0_im),
    .h(h_unit)
  );

  dpd_dcd_released released (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .mu_shift(mu_shift),
    .floor_level(floor_level),
    .err_power(err_power),
    .a_re(a_re),
    .a_im(a_im),
    .win_clear(win_clear),
    .slot_begin(slot_begin),
    .solve_start(solve_start),
    .e0_re(e0_re),
    .e0_im(e0_im),
    .h(h_released)
  );

  always #(HALF_PERIOD_PS * 1ps) clk = ~clk;

  // Random stream, seeded from +seed
  int unsigned state = 32'h2545_f491;

  function automatic int unsigned random_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % $unsigned(limit));
  endfunction

  // Compare the solutions after every edge once both are defined
  int errors = 0;
  int compared = 0;
  bit compare_on = 1'b0;

  always @(negedge clk) begin
    if (compare_on) begin
      compared++;
      if (h_unit !== h_released) begin
        errors++;
        if (errors <= 5) begin
          $display("FAIL h differs at %0t: unit %h, released %h", $time, h_unit, h_released);
        end
      end
    end
  end

  // Count the first amplitudes, the slots that halve and the updates, so that a weak draw fails
  int halved = 0;
  int updates = 0;
  int amplitude_solves [16];

  always @(posedge clk) begin
    if (released.use_half) begin
      halved++;
    end
    if (released.hit) begin
      updates++;
    end
    if (released.init_cycle && !$isunknown(released.amp_first)) begin
      amplitude_solves[released.amp_first]++;
    end
  end

  // Draw a value of the given width, shifted down by a random level
  function automatic logic [31:0] level_value(int width, bit signed_value, int level);
    logic [31:0] value;
    value = random_word() & ((32'd1 << width) - 32'd1);
    if (signed_value && value[width-1]) begin
      value |= ~((32'd1 << width) - 32'd1);
    end
    return signed_value ? 32'($signed(value) >>> level) : value >> level;
  endfunction

  // Load a new matrix, error and power for the next slot
  task automatic draw_slot(bit zero_power);
    int level;
    level = random_below(20);
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i == j) begin
          a_re[(i*4 + j)*21 +: 21] = 21'(level_value(20, 1'b0, level));
          a_im[(i*4 + j)*21 +: 21] = '0;
        end else begin
          a_re[(i*4 + j)*21 +: 21] = 21'(level_value(21, 1'b1, level));
          a_im[(i*4 + j)*21 +: 21] = 21'(level_value(21, 1'b1, level));
        end
      end
    end
    err_power = (zero_power || random_below(8) == 0) ? 32'd0 : random_word() >> random_below(32);
    floor_level = 20'(random_word() >> (12 + random_below(20)));
    e0_re = 24'(level_value(24, 1'b1, random_below(24)));
    e0_im = 24'(level_value(24, 1'b1, random_below(24)));
  endtask

  // Run one slot as the sequencer does at one lane
  task automatic run_slot(bit set_up, bit zero_power);
    for (int cycle = 0; cycle < SLOT_CYCLES; cycle++) begin
      @(posedge clk);
      #1ps;
      if (cycle == 0) begin
        draw_slot(zero_power);
      end
      slot_begin = set_up && (cycle == 0);
      solve_start = (cycle == SOLVE_CYCLE);
    end
  endtask

  task automatic core_reset();
    @(posedge clk);
    #1ps;
    rst_n = 1'b0;
    slot_begin = 1'b0;
    solve_start = 1'b0;
    repeat (4) @(posedge clk);
    #1ps;
    rst_n = 1'b1;
  endtask

  initial begin
    int unsigned seed;
    int windows;
    if ($value$plusargs("seed=%d", seed) && seed != 0) begin
      state = seed;
    end
    windows = 40;
    void'($value$plusargs("windows=%d", windows));

    // Windows of random slots, compared at every edge
    $display("dcd unit: %0d windows of %0d slots, seed %0d", windows, WINDOW_SLOTS, state);
    repeat (3) @(posedge clk);
    #1ps;
    rst_n = 1'b1;
    for (int window = 0; window < windows; window++) begin
      mu_shift = 4'(random_below(16));
      @(posedge clk);
      #1ps;
      win_clear = 1'b1;
      @(posedge clk);
      #1ps;
      win_clear = 1'b0;
      for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
        run_slot(1'b1, 1'b0);
        compare_on = 1'b1;
      end
    end
    $display("dcd unit: %0d cycles compared, %0d updates, %0d halved slots", compared, updates, halved);
    if (halved < 10 || updates < 1000) begin
      errors++;
      $display("FAIL the draw reached too few halved slots or updates");
    end
    for (int amplitude = 0; amplitude < 12; amplitude++) begin
      $display("dcd unit: first amplitude %0d in %0d solves", amplitude, amplitude_solves[amplitude]);
      if (amplitude_solves[amplitude] == 0) begin
        errors++;
        $display("FAIL no solve started at first amplitude %0d", amplitude);
      end
    end

    // Solve after a core reset without a slot set-up, from amplitude 11 on both sides
    $display("dcd unit: solve after a core reset, amplitude 11 before it");
    run_slot(1'b1, 1'b1);
    if (released.amp_first !== 4'd11) begin
      errors++;
      $display("FAIL the released solver did not start at amplitude 11 with P = 0");
    end
    core_reset();
    run_slot(1'b0, 1'b0);
    run_slot(1'b0, 1'b0);

    // Check that a core reset sets the first amplitude to 11 from any other value
    $display("dcd unit: core reset from another first amplitude");
    do begin
      run_slot(1'b1, 1'b0);
    end while (dut.amp_first == 4'd11);
    compare_on = 1'b0;
    core_reset();
    if (dut.amp_first !== 4'd11) begin
      errors++;
      $display("FAIL the first amplitude is %0d after a core reset, not 11", dut.amp_first);
    end

    if (errors == 0) begin
      $display("DCD UNIT PASS");
    end else begin
      $error("dcd unit: %0d errors", errors);
      $display("DCD UNIT FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(64'd100_000_000 * 1ns);
    $display("FAIL watchdog");
    $error("dcd unit: watchdog");
    $display("DCD UNIT FAIL");
    $finish;
  end

endmodule
