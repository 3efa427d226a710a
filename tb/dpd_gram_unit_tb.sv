// Projection unit against its release

module dpd_gram_unit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MIN_GAP = 24;
  localparam int WARM_ADVANCES = 7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic advance = 1'b0;
  logic [5*6*32-1:0] line_phi;
  logic [5*7-1:0] line_sign;
  logic [16*21-1:0] a_re;
  logic [16*21-1:0] a_im;
  logic [16*21-1:0] released_re;
  logic [16*21-1:0] released_im;

  int data_mode = 0;
  int advances = 0;
  int compared = 0;
  int changed = 0;
  int error_count = 0;
  logic [16*21-1:0] last_re;

  always #4.237 clk = ~clk;

  dpd_gram dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .advance(advance),
    .line_phi(line_phi),
    .line_sign(line_sign),
    .a_re(a_re),
    .a_im(a_im)
  );

  dpd_gram_released golden (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .advance(advance),
    .line_phi(line_phi),
    .line_sign(line_sign),
    .a_re(released_re),
    .a_im(released_im)
  );

  // Draw one term component
  // Mode 0 keeps phi_2 to phi_6 within the format's range, mode 1 takes full-scale
  // codes, mode 2 takes small values.
  function automatic logic [15:0] draw_component(input int mode, input int term);
    int pick;
    case (mode)
      0: begin
        if (term == 0) begin
          return 16'($urandom);
        end
        return 16'($urandom_range(0, 38666) - 19333);
      end
      1: begin
        pick = $urandom_range(0, 4);
        case (pick)
          0: return 16'h8000;
          1: return 16'h8001;
          2: return 16'h7FFF;
          3: return 16'hFFFF;
          default: return 16'h0000;
        endcase
      end
      default: return 16'($urandom_range(0, 64) - 32);
    endcase
  endfunction

  // Shift a fresh sample into the line on advance, as the basis generator does
  always_ff @(posedge clk or negedge rst_n) begin
    logic [191:0] terms;
    if (!rst_n) begin
      line_phi <= '0;
      line_sign <= '0;
    end else if (advance) begin
      for (int term = 0; term < 6; term++) begin
        terms[term*32 +: 16] = draw_component(data_mode, term);
        terms[term*32+16 +: 16] = draw_component(data_mode, term);
      end
      line_phi <= {line_phi[4*192-1:0], terms};
      line_sign <= {line_sign[4*7-1:0], 7'($urandom)};
    end
  end

  // Count advances since the last reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advances <= 0;
    end else if (advance) begin
      advances <= advances + 1;
    end
  end

  // Compare A in every cycle once the kept values of both units are from this run
  always @(negedge clk) begin
    if (rst_n && advances >= WARM_ADVANCES) begin
      compared++;
      if ($isunknown({a_re, a_im})) begin
        error_count++;
        $error("advance %0d: A is unknown", advances);
      end else if (a_re !== released_re || a_im !== released_im) begin
        error_count++;
        for (int entry = 0; entry < 16; entry++) begin
          if (a_re[entry*21 +: 21] !== released_re[entry*21 +: 21]
              || a_im[entry*21 +: 21] !== released_im[entry*21 +: 21]) begin
            $error("advance %0d: A_%0d%0d is (%0d, %0d), released (%0d, %0d)", advances,
                   entry / 4, entry % 4,
                   $signed(a_re[entry*21 +: 21]), $signed(a_im[entry*21 +: 21]),
                   $signed(released_re[entry*21 +: 21]), $signed(released_im[entry*21 +: 21]));
            break;
          end
        end
      end
      if (a_re !== last_re) begin
        changed++;
      end
    end
    last_re = a_re;
    if (error_count >= 5) begin
      $display("GRAM UNIT FAIL");
      $finish;
    end
  end

  // Run slots of so many cycles from advance to advance, drawn from a range
  task automatic run_slots(input int count, input int shortest, input int longest);
    int gap;
    for (int slot = 0; slot < count; slot++) begin
      gap = $urandom_range(shortest, longest);
      @(negedge clk) advance = 1'b1;
      @(negedge clk) advance = 1'b0;
      repeat (gap - 2) @(negedge clk);
    end
  endtask

  // Reset both units and the line
  task automatic apply_reset(input int cycles);
    @(negedge clk) rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic report(input string phase);
    $display("gram-unit: %s done, %0d cycles compared, A changed in %0d, %0d errors",
             phase, compared, changed, error_count);
  endtask

  initial begin
    apply_reset(4);
    repeat (3) @(negedge clk);

    data_mode = 0;
    run_slots(1500, 40, 40);
    report("1500 slots of 40 cycles");

    run_slots(1500, MIN_GAP, MIN_GAP);
    report("1500 slots of 24 cycles");

    data_mode = 1;
    run_slots(800, MIN_GAP, 70);
    report("800 slots of 24 to 70 cycles at full scale");

    // Reset in the middle of a pass, then recover at two lanes
    data_mode = 0;
    @(negedge clk) advance = 1'b1;
    @(negedge clk) advance = 1'b0;
    repeat (9) @(negedge clk);
    apply_reset(3);
    run_slots(400, 28, 28);
    report("reset during a pass and 400 slots of 28 cycles");

    data_mode = 2;
    run_slots(400, MIN_GAP, 30);
    report("400 slots of small values");

    if (compared < 100000 || changed < 4000) begin
      error_count++;
      $error("too little was compared: %0d cycles, %0d changes of A", compared, changed);
    end
    if (error_count == 0) begin
      $display("GRAM UNIT PASS");
    end else begin
      $display("GRAM UNIT FAIL");
    end
    $finish;
  end

endmodule
