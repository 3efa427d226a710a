// Capture stream source

module pair_source
  import dpd_est_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] fwd_tdata,
  output logic        fwd_tvalid,
  input  logic        fwd_tready,
  output logic [31:0] fb_tdata,
  output logic        fb_tvalid,
  input  logic        fb_tready
);
  timeunit 1ns;
  timeprecision 1ps;

  // Pairs waiting to be sent, with their case index (-1 for filler)
  logic [31:0] queue_fwd [$];
  logic [31:0] queue_fb [$];
  int queue_index [$];

  // Each stream walks the queue on its own handshakes
  int fwd_position = 0;
  int fb_position = 0;
  int fwd_delay = 0;
  int fb_delay = 0;

  // Skew settings: per-item valid delay of 0 to skew_max cycles, a long gap now and then
  int skew_max = 0;
  int gap_percent = 0;
  int gap_cycles = 0;

  // Records
  int accepted = 0;
  longint unsigned last_pair_cycle [0:MAX_WINDOWS-1];
  bit last_pair_seen [0:MAX_WINDOWS-1];

  // Core reset bookkeeping for the ready checks
  int unsigned reset_count = 0;
  int edges_since_release = 0;
  int edges_in_reset = 0;
  bit reset_seen = 0;

  always @(negedge rst_n) begin
    reset_count++;
    reset_seen = 1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_since_release = 0;
      edges_in_reset++;
    end else begin
      edges_in_reset = 0;
      if (edges_since_release < 1000)
        edges_since_release++;
    end
  end

  initial begin
    fwd_tvalid = 1'b0;
    fb_tvalid = 1'b0;
    fwd_tdata = 32'h0;
    fb_tdata = 32'h0;
    foreach (last_pair_seen[i]) begin
      last_pair_seen[i] = 0;
      last_pair_cycle[i] = 0;
    end
  end

  function automatic int next_delay();
    if (gap_percent > 0 && random_below(100) < gap_percent)
      return gap_cycles;
    return random_below(skew_max + 1);
  endfunction

  // Queue case pairs first to first + count - 1
  task automatic feed_case(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      queue_fwd.push_back(case_fwd(i));
      queue_fb.push_back(case_fb(i));
      queue_index.push_back(i);
    end
  endtask

  // Queue filler pairs
  task automatic feed_filler(input int count);
    for (int i = 0; i < count; i++) begin
      queue_fwd.push_back(random_word());
      queue_fb.push_back(random_word());
      queue_index.push_back(-1);
    end
  endtask

  // Drop the queued items that are not presented yet. A presented item stays until taken.
  task automatic flush();
    int keep;
    keep = fwd_position > fb_position ? fwd_position : fb_position;
    if (fwd_tvalid || fb_tvalid)
      keep++;
    while (queue_index.size() > keep) begin
      void'(queue_fwd.pop_back());
      void'(queue_fb.pop_back());
      void'(queue_index.pop_back());
    end
  endtask

  function automatic int pending();
    return queue_index.size() - (fwd_position < fb_position ? fwd_position : fb_position);
  endfunction

  function automatic bit idle();
    return pending() == 0 && !fwd_tvalid && !fb_tvalid;
  endfunction

  task automatic clear_records();
    foreach (last_pair_seen[i]) begin
      last_pair_seen[i] = 0;
      last_pair_cycle[i] = 0;
    end
    accepted = 0;
  endtask

  // Drive each cycle just after the edge, sample tready at the falling edge
  initial begin
    bit fwd_taken;
    bit fb_taken;
    int unsigned epoch;
    logic ready_seen;
    fwd_taken = 0;
    fb_taken = 0;
    epoch = 0;
    wait (reset_seen);
    forever begin
      @(posedge clk);
      #1;

      // Void handshakes that a core reset cut off before the edge
      if (reset_count != epoch) begin
        fwd_taken = 0;
        fb_taken = 0;
      end

      // Retire the taken items
      if (fwd_taken && fb_taken) begin
        accepted++;
        if (queue_index[fwd_position] >= 0 && queue_index[fwd_position] % PAIRS == PAIRS - 1) begin
          last_pair_seen[queue_index[fwd_position] / PAIRS] = 1;
          last_pair_cycle[queue_index[fwd_position] / PAIRS] = core_cycle;
        end
      end
      if (fwd_taken) begin
        fwd_position++;
        fwd_tvalid = 1'b0;
        fwd_delay = next_delay();
      end
      if (fb_taken) begin
        fb_position++;
        fb_tvalid = 1'b0;
        fb_delay = next_delay();
      end
      if (fwd_position != fb_position)
        report_error($sformatf("capture streams split: forward took %0d items, feedback %0d",
                               fwd_position, fb_position));

      // Trim the retired part of the queue
      if (fwd_position == fb_position && fwd_position > 4096) begin
        queue_fwd = queue_fwd[fwd_position:$];
        queue_fb = queue_fb[fwd_position:$];
        queue_index = queue_index[fwd_position:$];
        fwd_position = 0;
        fb_position = 0;
      end

      // Present the next items once their delay has run out
      if (!fwd_tvalid && fwd_position < queue_index.size()) begin
        if (fwd_delay == 0) begin
          fwd_tvalid = 1'b1;
          fwd_tdata = queue_fwd[fwd_position];
        end else begin
          fwd_delay--;
        end
      end
      if (!fb_tvalid && fb_position < queue_index.size()) begin
        if (fb_delay == 0) begin
          fb_tvalid = 1'b1;
          fb_tdata = queue_fb[fb_position];
        end else begin
          fb_delay--;
        end
      end
      if (!fwd_tvalid)
        fwd_tdata = random_word();
      if (!fb_tvalid)
        fb_tdata = random_word();

      // Sample the handshake for the coming edge
      @(negedge clk);
      epoch = reset_count;
      ready_seen = fwd_tready;
      if ($isunknown({fwd_tready, fb_tready}))
        report_error($sformatf("capture tready unknown: forward %b feedback %b", fwd_tready, fb_tready));
      if (fwd_tready !== fb_tready)
        report_error($sformatf("capture tready differs: forward %b feedback %b", fwd_tready, fb_tready));
      if (ready_seen && !(fwd_tvalid && fb_tvalid))
        report_error($sformatf("capture tready high with tvalid forward %b feedback %b",
                               fwd_tvalid, fb_tvalid));
      if (!rst_n && edges_in_reset > 0 && ready_seen)
        report_error("capture tready high in core reset");
      if (rst_n && edges_since_release <= 2 && ready_seen)
        report_error($sformatf("capture tready high %0d edges after the core reset ended",
                               edges_since_release));
      if (rst_n && edges_since_release >= 4 && fwd_tvalid && fb_tvalid && ready_seen !== 1'b1)
        report_error("capture tready low with both tvalid high and the core out of reset");
      fwd_taken = ready_seen === 1'b1 && rst_n;
      fb_taken = fb_tready === 1'b1 && rst_n;
    end
  end
endmodule
