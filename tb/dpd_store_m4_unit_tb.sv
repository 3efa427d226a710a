// Derivative sample store against the 512-word store

module dpd_store_m4_unit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 1024;
  localparam int READ_LATENCY = 4;
  localparam int SEQUENCER_GAP = 5;

  int seed = 1;
  int errors = 0;
  int max_errors = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic        clock_enable = 1'b0;
  logic        write_en = 1'b0;
  logic        write_win = 1'b0;
  logic [9:0]  write_addr = '0;
  logic [31:0] write_data = '0;
  logic        rd_win = 1'b0;
  logic        rd_en = 1'b0;
  logic [9:0]  rd_addr = '0;
  logic [31:0] rd_data;
  logic [31:0] rd_data_512;

  dpd_sample_store dut (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .clock_enable (clock_enable),
      .write_en     (write_en),
      .write_win    (write_win),
      .write_addr   (write_addr),
      .write_data   (write_data),
      .rd_win       (rd_win),
      .rd_en        (rd_en),
      .rd_addr      (rd_addr),
      .rd_data      (rd_data)
  );

  dpd_sample_store_512 golden (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .clock_enable (clock_enable),
      .write_en     (write_en),
      .write_win    (write_win),
      .write_addr   (write_addr),
      .write_data   (write_data),
      .rd_win       (rd_win),
      .rd_en        (rd_en),
      .rd_addr      (rd_addr),
      .rd_data      (rd_data_512)
  );

  function automatic void fail(input string text);
    errors++;
    $error("FAIL: [%0.1f ns] %s", $realtime, text);
    if (errors >= max_errors) begin
      $display("STORE M4 UNIT FAIL");
      $finish;
    end
  endfunction

  // Keep a shadow of both windows and the reads in flight
  logic [31:0] shadow [2][WORDS];
  bit          known [2][WORDS];
  bit          pending_valid [READ_LATENCY];
  bit          pending_known [READ_LATENCY];
  logic [31:0] pending_data [READ_LATENCY];
  logic [10:0] pending_word [READ_LATENCY];
  logic [31:0] expected = '0;
  bit          expected_known = 0;
  logic [10:0] expected_word = '0;
  bit          last_write_valid = 0;
  logic [10:0] last_write_word = '0;

  int cycle = 0;
  int writes = 0;
  int reads = 0;
  int compared = 0;
  int checked = 0;
  int swaps = 0;
  int resets = 0;
  int resets_in_flight = 0;
  int sequencer_gaps = 0;
  int dense_reads = 0;
  int adjacent_reads = 0;
  int fresh_reads = 0;
  int idle_cycles = 0;
  int last_read_cycle = -100;
  int write_cycle [2][WORDS];

  // Take the sampled inputs at each edge
  always @(posedge clk) begin
    cycle++;
    for (int stage = READ_LATENCY - 1; stage > 0; stage--) begin
      pending_valid[stage] = pending_valid[stage-1];
      pending_known[stage] = pending_known[stage-1];
      pending_data[stage] = pending_data[stage-1];
      pending_word[stage] = pending_word[stage-1];
    end
    pending_valid[0] = 0;
    if (rst_n) begin
      if (pending_valid[READ_LATENCY-1]) begin
        expected = pending_data[READ_LATENCY-1];
        expected_known = pending_known[READ_LATENCY-1];
        expected_word = pending_word[READ_LATENCY-1];
      end
      if (rd_en) begin
        pending_valid[0] = 1;
        pending_known[0] = known[rd_win][rd_addr];
        pending_data[0] = shadow[rd_win][rd_addr];
        pending_word[0] = {rd_win, rd_addr};
        reads++;
        if (cycle - last_read_cycle == SEQUENCER_GAP)
          sequencer_gaps++;
        if (cycle - last_read_cycle < SEQUENCER_GAP)
          dense_reads++;
        if (cycle - last_read_cycle == 1)
          adjacent_reads++;
        if (cycle - write_cycle[rd_win][rd_addr] <= 3)
          fresh_reads++;
        last_read_cycle = cycle;
      end
      last_write_valid = write_en;
      if (write_en) begin
        shadow[write_win][write_addr] = write_data;
        known[write_win][write_addr] = 1;
        write_cycle[write_win][write_addr] = cycle;
        last_write_word = {write_win, write_addr};
        writes++;
      end
    end
  end

  // Drop the reads in flight and the last write at a core reset
  // A write taken at the last edge before the reset never reaches the macro, and one
  // taken earlier does, so only the last is left unknown.
  always @(negedge rst_n) begin
    for (int stage = 0; stage < READ_LATENCY; stage++) begin
      if (pending_valid[stage])
        resets_in_flight++;
      pending_valid[stage] = 0;
    end
    if (last_write_valid)
      known[last_write_word[10]][last_write_word[9:0]] = 0;
    last_write_valid = 0;
    expected = '0;
    expected_known = 1;
  end

  // Compare both stores and the shadow in every cycle
  always @(negedge clk) begin
    if (rd_data !== rd_data_512) begin
      fail($sformatf("cycle %0d: rd_data 0x%08h, the 512-word store gives 0x%08h", cycle, rd_data, rd_data_512));
    end else if (expected_known && rd_data !== expected) begin
      fail($sformatf("cycle %0d: rd_data 0x%08h for window %0d address %0d, written as 0x%08h", cycle, rd_data,
                     expected_word[10], expected_word[9:0], expected));
    end else begin
      compared++;
      if (expected_known)
        checked++;
    end
  end

  // Watch the pins of both macros
  logic [1:0]  bank_write;
  logic [1:0]  bank_access;
  logic [1:0]  macro_enable;
  logic [1:0]  macro_read;
  logic [1:0]  macro_write;
  logic [9:0]  macro_addr [2];
  logic [31:0] macro_din [2];

  assign bank_write = {dut.u_bank_1.write_en, dut.u_bank_0.write_en};
  assign bank_access = bank_write | {dut.u_bank_1.read_en, dut.u_bank_0.read_en};
  assign macro_enable = {dut.u_bank_1.u_sram.A_MEN, dut.u_bank_0.u_sram.A_MEN};
  assign macro_read = macro_enable & {dut.u_bank_1.u_sram.A_REN, dut.u_bank_0.u_sram.A_REN};
  assign macro_write = macro_enable & {dut.u_bank_1.u_sram.A_WEN, dut.u_bank_0.u_sram.A_WEN};
  assign macro_addr[0] = dut.u_bank_0.u_sram.A_ADDR;
  assign macro_addr[1] = dut.u_bank_1.u_sram.A_ADDR;
  assign macro_din[0] = dut.u_bank_0.u_sram.A_DIN;
  assign macro_din[1] = dut.u_bank_1.u_sram.A_DIN;

  // Check the macros' rule at their pins
  // In silicon a second access in the cycle after a read changes A_DOUT before the
  // read register takes it. The kit's model can keep the word, so the pins are watched.
  bit [1:0] macro_read_q = '0;
  bit [1:0] took_access = '0;
  bit [1:0] took_write = '0;

  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (macro_read_q[bank] && macro_enable[bank] === 1'b1)
        fail($sformatf("cycle %0d: macro of bank %0d accessed in the cycle after its read", cycle, bank));
      if (macro_read[bank] === 1'b1 && macro_write[bank] === 1'b1)
        fail($sformatf("cycle %0d: macro of bank %0d written and read at one edge", cycle, bank));
      macro_read_q[bank] = macro_read[bank] === 1'b1;
      took_access[bank] = bank_access[bank] === 1'b1;
      took_write[bank] = bank_write[bank] === 1'b1;
    end
  end

  // Check that address and data pins hold while their macro idles
  // The bank wrapper loads them only for an access, to keep the macro inputs quiet.
  // A register that loads at every edge changes no port, so only this check shows it.
  logic [9:0]  last_addr [2];
  logic [31:0] last_din [2];

  always @(negedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (macro_addr[bank] !== last_addr[bank] && !took_access[bank])
        fail($sformatf("cycle %0d: A_ADDR of bank %0d moved from 0x%03h to 0x%03h at an edge without an access",
                       cycle, bank, last_addr[bank], macro_addr[bank]));
      if (macro_din[bank] !== last_din[bank] && !took_write[bank])
        fail($sformatf("cycle %0d: A_DIN of bank %0d moved at an edge without a write", cycle, bank));
      last_addr[bank] = macro_addr[bank];
      last_din[bank] = macro_din[bank];
    end
  end

  // Hold the traffic settings of a phase
  int  write_percent = 0;
  int  read_percent = 0;
  int  read_gap = SEQUENCER_GAP;
  int  swap_per_mille = 0;
  int  split_per_mille = 0;
  int  jump_percent = 0;
  int  reset_per_mille = 0;
  int  idle_per_mille = 0;
  int  recent_percent = 0;
  bit  fill_win = 0;
  bit  read_win = 1;
  int  fill_addr = 0;
  int  since_read = 100;
  bit  read_before = 0;
  bit  read_before_win = 0;
  bit  recent_win = 0;
  int  recent_addr = 0;

  // Hold a core reset from a random point in the cycle, away from the falling edge
  task automatic core_reset();
    int length;
    length = $urandom_range(1, 4);
    if ($urandom_range(0, 1))
      #($urandom_range(5, 25) / 10.0);
    else
      #($urandom_range(35, 65) / 10.0);
    rst_n = 1'b0;
    write_en = 1'b0;
    rd_en = 1'b0;
    resets++;
    repeat (length) @(posedge clk);
    #1;
    if (rd_data !== 32'd0 || rd_data_512 !== 32'd0)
      fail($sformatf("rd_data 0x%08h and 0x%08h in reset", rd_data, rd_data_512));
    rst_n = 1'b1;
    read_before = 0;
    since_read = 100;
  endtask

  // Let the stores idle with their access clocks gated
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #1;
      clock_enable = 1'b0;
      write_en = 1'b0;
      rd_en = 1'b0;
      write_addr = 10'($urandom);
      write_data = $urandom;
      rd_addr = 10'($urandom);
      idle_cycles++;
    end
    read_before = 0;
    since_read += cycles;
  endtask

  // Drive one cycle of traffic within the bank rules
  // Capture never writes a bank that was read in the cycle before, nor the bank that
  // is read in the same cycle, so such a write waits for the next cycle.
  task automatic step();
    bit write;
    bit read;
    @(posedge clk);
    #1;
    if ($urandom_range(0, 999) < swap_per_mille) begin
      fill_win = !fill_win;
      read_win = !read_win;
      fill_addr = 0;
      swaps++;
    end else if ($urandom_range(0, 999) < split_per_mille) begin
      if ($urandom_range(0, 1))
        fill_win = !fill_win;
      else
        read_win = !read_win;
      swaps++;
    end
    since_read++;
    read = since_read >= read_gap && $urandom_range(0, 99) < read_percent
        && !(read_before && read_before_win == read_win);
    write = $urandom_range(0, 99) < write_percent && !(read && fill_win == read_win)
        && !(read_before && read_before_win == fill_win);
    if (write && $urandom_range(0, 99) < jump_percent)
      fill_addr = $urandom_range(0, WORDS - 1);

    clock_enable = 1'b1;
    write_en = write;
    write_win = write ? fill_win : 1'($urandom);
    write_addr = write ? 10'(fill_addr) : 10'($urandom);
    write_data = $urandom;
    rd_en = read;
    rd_win = read ? read_win : 1'($urandom);
    rd_addr = 10'($urandom);
    if (read && recent_win == read_win && $urandom_range(0, 99) < recent_percent)
      rd_addr = 10'(recent_addr);
    if (write) begin
      recent_win = fill_win;
      recent_addr = fill_addr;
      fill_addr = (fill_addr + 1) % WORDS;
    end
    if (read)
      since_read = 0;
    read_before = read;
    read_before_win = read_win;

    if ($urandom_range(0, 999) < reset_per_mille)
      core_reset();
    else if ($urandom_range(0, 999) < idle_per_mille)
      idle($urandom_range(1, 20));
  endtask

  // Fill both windows in order, as capture does
  task automatic preload();
    for (int win = 0; win < 2; win++) begin
      for (int address = 0; address < WORDS; address++) begin
        @(posedge clk);
        #1;
        clock_enable = 1'b1;
        write_en = 1'b1;
        write_win = 1'(win);
        write_addr = 10'(address);
        write_data = $urandom;
        rd_en = 1'b0;
      end
    end
    @(posedge clk);
    #1;
    write_en = 1'b0;
  endtask

  // Run one phase of traffic
  task automatic phase(input string name, input int cycles);
    int start_reads;
    start_reads = reads;
    $display("store m4 unit: %s, %0d cycles", name, cycles);
    repeat (cycles) step();
    $display("store m4 unit: %s done, %0d reads, %0d resets and %0d window changes so far", name,
             reads - start_reads, resets, swaps);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    $display("store m4 unit: seed %0d", seed);

    // Mark every word unknown until it is written
    for (int win = 0; win < 2; win++) begin
      for (int address = 0; address < WORDS; address++) begin
        known[win][address] = 0;
        write_cycle[win][address] = -100;
      end
    end

    // Release the power-on reset
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    $display("store m4 unit: fill both windows");
    preload();

    // Fill one window while the other is read, at the sequencer's spacing
    write_percent = 60;
    read_percent = 80;
    read_gap = SEQUENCER_GAP;
    swap_per_mille = 1;
    split_per_mille = 0;
    jump_percent = 0;
    reset_per_mille = 0;
    idle_per_mille = 2;
    phase("capture and estimator", 20000);

    // Add random addresses, window changes and resets
    write_percent = 70;
    read_percent = 50;
    swap_per_mille = 10;
    split_per_mille = 10;
    jump_percent = 5;
    reset_per_mille = 2;
    phase("random windows with resets", 20000);

    // Read both windows as often as the bank rule allows
    write_percent = 50;
    read_percent = 90;
    read_gap = 1;
    swap_per_mille = 20;
    split_per_mille = 100;
    jump_percent = 20;
    reset_per_mille = 1;
    recent_percent = 30;
    phase("dense reads", 20000);

    $display("store m4 unit: drain");
    idle(READ_LATENCY + 2);

    $display("store m4 unit: %0d writes, %0d reads, %0d cycles compared, %0d against the shadow",
             writes, reads, compared, checked);
    $display("store m4 unit: %0d reads at the sequencer's spacing, %0d closer, %0d in adjacent cycles, %0d within 3 cycles of their write",
             sequencer_gaps, dense_reads, adjacent_reads, fresh_reads);
    $display("store m4 unit: %0d window changes, %0d resets (%0d reads in flight dropped), %0d idle cycles",
             swaps, resets, resets_in_flight, idle_cycles);
    if (sequencer_gaps < 1000 || dense_reads < 1000 || adjacent_reads < 100 || fresh_reads < 100 || resets < 10
        || resets_in_flight < 5 || swaps < 100 || idle_cycles < 100)
      fail("the run missed sequencer spacing, dense or adjacent reads, fresh reads, resets, window changes or idling");
    if (errors == 0)
      $display("STORE M4 UNIT PASS");
    else
      $display("STORE M4 UNIT FAIL");
    $finish;
  end

  // End a run that hangs
  initial begin
    #(5ms);
    fail("watchdog: the run hangs");
    $display("STORE M4 UNIT FAIL");
    $finish;
  end

endmodule
