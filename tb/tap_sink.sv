// Tap stream sink and checker

module tap_sink
  import dpd_est_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_STREAMS = 16;

  // Case windows expected on the stream, in order, compared with the model unless compare is 0
  int expected [$];
  bit compare = 1;

  // Random stalls, and one long stall before a chosen beat of a chosen stream
  int stall_percent = 0;
  int hold_stream = -1;
  int hold_beat = -1;
  int hold_cycles = 0;
  int held_stream = -1;
  int held_beat = -1;

  // Records per stream since the last clear
  int streams_started = 0;
  int streams_done = 0;
  longint unsigned first_beat_cycle [0:MAX_STREAMS-1];
  longint unsigned last_beat_cycle [0:MAX_STREAMS-1];
  int beat = 0;
  int mismatches = 0;

  int unsigned reset_count = 0;
  bit reset_seen = 0;
  int edges_in_reset = 0;

  always @(negedge rst_n) begin
    reset_count++;
    reset_seen = 1;
  end

  always @(posedge clk)
    edges_in_reset = rst_n ? 0 : edges_in_reset + 1;

  initial begin
    tready = 1'b0;
    foreach (first_beat_cycle[i]) begin
      first_beat_cycle[i] = 0;
      last_beat_cycle[i] = 0;
    end
  end

  // Forget the expected windows and any partial stream, as a core reset does
  task automatic clear();
    expected.delete();
    beat = 0;
    mismatches = 0;
    streams_started = 0;
    streams_done = 0;
    held_stream = -1;
    held_beat = -1;
    foreach (first_beat_cycle[i]) begin
      first_beat_cycle[i] = 0;
      last_beat_cycle[i] = 0;
    end
  endtask

  task automatic expect_window(input int window);
    expected.push_back(window);
  endtask

  task automatic accept_beat(input logic [47:0] data, input logic last);
    int window;
    int stream;
    logic [47:0] want;
    stream = streams_done;
    if (expected.size() == 0) begin
      report_error($sformatf("tap beat 0x%h with no window expected", data));
      return;
    end
    window = expected[0];
    want = expected_beat(window, beat);
    if (beat == 0) begin
      if (stream < MAX_STREAMS)
        first_beat_cycle[stream] = core_cycle;
      streams_started++;
    end
    if (compare && data !== want) begin
      mismatches++;
      $display("FAIL: [%0.1f ns] window %0d beat %0d: tap 0x%h, model 0x%h (I %0d/%0d, Q %0d/%0d)",
               $realtime, window, beat, data, want, $signed(data[23:0]), $signed(want[23:0]),
               $signed(data[47:24]), $signed(want[47:24]));
    end
    if (last !== (beat == TAPS - 1))
      report_error($sformatf("window %0d beat %0d: tlast %b", window, beat, last));
    beat++;
    if (beat == TAPS) begin
      if (stream < MAX_STREAMS)
        last_beat_cycle[stream] = core_cycle;
      if (mismatches != 0)
        report_error($sformatf("window %0d: %0d of 24 taps differ from the model", window, mismatches));
      else if (compare)
        note($sformatf("window %0d: 24 taps match the model", window));
      else
        note($sformatf("stream %0d: 24 taps", stream));
      void'(expected.pop_front());
      beat = 0;
      mismatches = 0;
      streams_done++;
    end
  endtask

  // Drive tready and sample the beat just after each edge
  initial begin
    int unsigned epoch;
    int hold_left;
    bit pending;
    logic [47:0] pending_data;
    logic pending_last;
    bit waiting;
    logic [47:0] waiting_data;
    logic waiting_last;
    epoch = 0;
    hold_left = 0;
    pending = 0;
    pending_data = 48'h0;
    pending_last = 1'b0;
    waiting = 0;
    waiting_data = 48'h0;
    waiting_last = 1'b0;
    wait (reset_seen);
    forever begin
      @(posedge clk);
      #1;
      if (reset_count != epoch) begin
        pending = 0;
        waiting = 0;
        hold_left = 0;
      end
      epoch = reset_count;

      // Retire the beat taken at this edge
      if (pending)
        accept_beat(pending_data, pending_last);
      pending = 0;

      if ($isunknown({tvalid, tlast}))
        report_error($sformatf("tap tvalid %b tlast %b unknown", tvalid, tlast));
      if (!rst_n && edges_in_reset > 0 && (tvalid !== 1'b0 || tlast !== 1'b0))
        report_error("tap tvalid or tlast high in core reset");

      // A beat that was not taken must stay as it was
      if (waiting && rst_n) begin
        if (tvalid !== 1'b1 || tdata !== waiting_data || tlast !== waiting_last)
          report_error($sformatf("tap beat changed before it was taken: 0x%h/%b became %b 0x%h/%b",
                                 waiting_data, waiting_last, tvalid, tdata, tlast));
      end

      // Choose tready for this cycle
      if (tvalid === 1'b1 && streams_done == hold_stream && beat == hold_beat
          && !(held_stream == hold_stream && held_beat == hold_beat)) begin
        hold_left = hold_cycles;
        held_stream = hold_stream;
        held_beat = hold_beat;
      end
      if (hold_left > 0) begin
        tready = 1'b0;
        hold_left--;
      end else begin
        tready = random_below(100) >= stall_percent;
      end

      waiting = tvalid === 1'b1 && !tready;
      waiting_data = tdata;
      waiting_last = tlast;
      if (tvalid === 1'b1 && tready) begin
        pending = 1;
        pending_data = tdata;
        pending_last = tlast;
      end
    end
  end
endmodule
