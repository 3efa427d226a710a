// Derivative store bank rule, formal harness

module dpd_store_m4_proof #(
    parameter int LANES = 1
) (
    input  logic                rst_n,
    input  logic                test_mode,
    input  logic                scan_en,
    input  logic [31:0]         s_fwd_tdata,
    input  logic                s_fwd_tvalid,
    input  logic [31:0]         s_fb_tdata,
    input  logic                s_fb_tvalid,
    input  logic [3:0]          cfg_mu_shift,
    input  logic [19:0]         cfg_floor,
    input  logic                cfg_hold,
    input  logic                cmd_start,
    input  logic                cmd_stop,
    input  logic                cmd_tap_init,
    input  logic                stream_done,
    input  logic [LANES*40-1:0] acc_re,
    input  logic [LANES*40-1:0] acc_im
);

    logic        clk;
    logic        core_rst_n;

    logic        win_ready;
    logic        win_index;
    logic        win_take;
    logic        win_release;
    logic        capture_enable;
    logic        capture_restart;
    logic        store_active;
    logic        write_en;
    logic        write_win;
    logic [9:0]  write_addr;
    logic [31:0] write_fwd_data;
    logic [31:0] write_fb_data;

    logic        rd_win;
    logic        fwd_rd_en;
    logic [9:0]  fwd_rd_addr;
    logic [31:0] fwd_rd_data;
    logic        fb_rd_en;
    logic [9:0]  fb_rd_addr;
    logic [31:0] fb_rd_data;

    logic        clear;
    logic        z_valid;
    logic [31:0] z_data;
    logic        z_ready;
    logic        stage_valid;
    logic        advance;

    // Clock from the global clock
    dpd_proof_clock u_clock (.clk(clk));

    // Core reset
    dpd_rst_sync u_rst_sync (
        .clk(clk),
        .rst_n_in(rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    // Capture and sample stores
    dpd_capture u_capture (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .s_fwd_tdata(s_fwd_tdata),
        .s_fwd_tvalid(s_fwd_tvalid),
        .s_fwd_tready(),
        .s_fb_tdata(s_fb_tdata),
        .s_fb_tvalid(s_fb_tvalid),
        .s_fb_tready(),
        .capture_enable(capture_enable),
        .capture_restart(capture_restart),
        .win_ready(win_ready),
        .win_index(win_index),
        .win_take(win_take),
        .win_release(win_release),
        .store_active(store_active),
        .write_en(write_en),
        .write_win(write_win),
        .write_addr(write_addr),
        .write_fwd_data(write_fwd_data),
        .write_fb_data(write_fb_data),
        .drops_count()
    );

    dpd_sample_store u_store_fwd (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .clock_enable(store_active),
        .write_en(write_en),
        .write_win(write_win),
        .write_addr(write_addr),
        .write_data(write_fwd_data),
        .rd_win(rd_win),
        .rd_en(fwd_rd_en),
        .rd_addr(fwd_rd_addr),
        .rd_data(fwd_rd_data)
    );

    dpd_sample_store u_store_fb (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .clock_enable(store_active),
        .write_en(write_en),
        .write_win(write_win),
        .write_addr(write_addr),
        .write_data(write_fb_data),
        .rd_win(rd_win),
        .rd_en(fb_rd_en),
        .rd_addr(fb_rd_addr),
        .rd_data(fb_rd_data)
    );

    // Sequencer and basis, with the lanes and the tap unit left free
    dpd_seq #(
        .LANES(LANES)
    ) u_seq (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .win_ready(win_ready),
        .win_index(win_index),
        .win_take(win_take),
        .win_release(win_release),
        .rd_win(rd_win),
        .fwd_rd_en(fwd_rd_en),
        .fwd_rd_addr(fwd_rd_addr),
        .fb_rd_en(fb_rd_en),
        .fb_rd_addr(fb_rd_addr),
        .fwd_rd_data(fwd_rd_data),
        .fb_rd_data(fb_rd_data),
        .cfg_mu_shift(cfg_mu_shift),
        .cfg_floor(cfg_floor),
        .cfg_hold(cfg_hold),
        .cmd_start(cmd_start),
        .cmd_stop(cmd_stop),
        .cmd_tap_init(cmd_tap_init),
        .capture_enable(capture_enable),
        .capture_restart(capture_restart),
        .running(),
        .stopped(),
        .windows_count(),
        .err_power(),
        .mu_shift(),
        .floor_level(),
        .hold(),
        .clear(clear),
        .z_valid(z_valid),
        .z_data(z_data),
        .z_ready(z_ready),
        .stage_valid(stage_valid),
        .advance(advance),
        .hist_shift(),
        .sign_en(),
        .sign_group(),
        .apply(),
        .tap_init(),
        .stream_start(),
        .stream_done(stream_done),
        .lane_load(),
        .lane_first(),
        .lane_group(),
        .square_load(),
        .square_re(),
        .square_im(),
        .acc_re(acc_re),
        .acc_im(acc_im),
        .slot_begin(),
        .solve_start(),
        .e0_re(),
        .e0_im()
    );

    dpd_basis u_basis (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .clear(clear),
        .z_valid(z_valid),
        .z_data(z_data),
        .z_ready(z_ready),
        .stage_valid(stage_valid),
        .advance(advance),
        .line_phi(),
        .line_sign()
    );

    // Keep each store's bank reads of the last cycle
    logic       started = 1'b0;
    logic [1:0] fwd_read_last = 2'b00;
    logic [1:0] fb_read_last = 2'b00;

    always_ff @(posedge clk) begin
        started <= 1'b1;
        fwd_read_last <= u_store_fwd.bank_read;
        fb_read_last <= u_store_fb.bank_read;
    end

    // Reset in the first cycle, functional mode throughout
    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
        assume (!scan_en);
    end

    // Check that no bank is accessed in the cycle after its read
    // The harness keeps its own copy of the last reads, so that the rule does not rest on
    // the store's simulation checks, which the job reads as well.
    always_comb begin
        fwd_bank_rule: assert ((fwd_read_last & u_store_fwd.bank_access) == 2'b00);
        fb_bank_rule: assert ((fb_read_last & u_store_fb.bank_access) == 2'b00);
    end

    // Name the states of the sequencer, capture and basis
    localparam logic [1:0] SEQ_IDLE = 2'd0;
    localparam logic [1:0] SEQ_FILL = 2'd1;
    localparam logic [1:0] SEQ_SLOT = 2'd2;
    localparam logic [1:0] SEQ_STREAM = 2'd3;
    localparam logic [1:0] WIN_FULL = 2'd2;
    localparam logic [1:0] WIN_OWNED = 2'd3;
    localparam logic [3:0] TAG_PHI_LAST = 4'b1001;

    logic [1:0]  seq_state;
    logic [10:0] slot;
    logic [5:0]  cycle;
    logic [10:0] fb_next;
    logic        fb_wait;
    logic [3:0]  fb_pipe;
    logic [11:0] advanced;
    logic [11:0] in_flight;
    logic [1:0]  window_state;
    logic [1:0]  other_state;

    assign seq_state = u_seq.state;
    assign slot = u_seq.slot;
    assign cycle = u_seq.cycle;
    assign fb_next = u_seq.fb_next;
    assign fb_wait = u_seq.fb_wait;
    assign fb_pipe = u_seq.fb_pipe;
    assign window_state = u_capture.state_q[rd_win];
    assign other_state = u_capture.state_q[!rd_win];

    // Count the lines of the window
    // Every line that the lanes have advanced, that the basis holds or stages, or that
    // waits in the sequencer took one feedback read, until the reads end at 1024.
    assign advanced = (seq_state == SEQ_SLOT) ? 12'(slot) + 12'd1 : 12'd0;
    assign in_flight = 12'(u_basis.busy_q) + 12'(u_basis.tag_a_q == TAG_PHI_LAST)
                       + 12'(u_basis.tag_b_q == TAG_PHI_LAST) + 12'(u_basis.stage_valid_q)
                       + 12'(u_seq.zbuf_valid) + 12'(fb_wait);

    // Prove the invariants that make the rule inductive
    always_comb begin
        // Slot range and window start
        if (seq_state == SEQ_SLOT) begin
            assert (slot <= 11'd1025);
        end
        if (clear) begin
            assert (seq_state == SEQ_FILL && fb_next == 11'd0 && !fb_wait && !u_seq.zbuf_valid);
        end

        // Lines against reads
        // The basis drops what it holds on clear, so the count starts a cycle later.
        if ((seq_state == SEQ_FILL || seq_state == SEQ_SLOT) && !clear && !fb_next[10]) begin
            assert (12'(fb_next) >= advanced + in_flight);
        end

        // One feedback read in flight at a time
        assert (fb_wait == (fb_rd_en || fb_pipe != 4'd0));
        assert ($countones({fb_rd_en, fb_pipe}) <= 1);

        // Reads end before the last update slot, and none is outstanding after it
        if (seq_state == SEQ_SLOT && slot == 11'd1023) begin
            assert (!fb_rd_en || cycle == 6'd0);
            assert (!fb_pipe[0] || cycle <= 6'd1);
            assert (!fb_pipe[1] || cycle <= 6'd2);
            assert (!fb_pipe[2] || cycle <= 6'd3);
            assert (!fb_pipe[3] || cycle <= 6'd4);
        end
        if ((seq_state == SEQ_SLOT && slot >= 11'd1024) || seq_state == SEQ_STREAM || seq_state == SEQ_IDLE) begin
            assert (!fb_wait);
        end

        // Capture owns the estimator's window from the take to the release
        if (win_take) begin
            assert (seq_state == SEQ_FILL && !capture_restart && !win_release);
            assert (u_capture.win_index == rd_win && window_state == WIN_FULL && other_state != WIN_OWNED);
        end
        if (win_release) begin
            assert (seq_state == SEQ_SLOT && slot == 11'd1025);
        end
        if ((seq_state == SEQ_FILL && !win_take) || (seq_state == SEQ_SLOT && slot <= 11'd1024) || win_release) begin
            assert (window_state == WIN_OWNED && other_state != WIN_OWNED && u_capture.owned_index_q == rd_win);
        end
        if ((seq_state == SEQ_SLOT && slot > 11'd1024 && !win_release) || seq_state == SEQ_STREAM || seq_state == SEQ_IDLE) begin
            assert (u_capture.state_q[0] != WIN_OWNED && u_capture.state_q[1] != WIN_OWNED);
        end
    end

endmodule

// Store proof harness driven to its first window

module dpd_store_m4_trace;

    logic clk;
    logic started = 1'b0;

    dpd_proof_clock u_clock (.clk(clk));

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // Start at once and offer a pair in every cycle
    dpd_store_m4_proof u_proof (
        .rst_n(started),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .s_fwd_tdata(32'd0),
        .s_fwd_tvalid(1'b1),
        .s_fb_tdata(32'd0),
        .s_fb_tvalid(1'b1),
        .cfg_mu_shift(4'd0),
        .cfg_floor(20'd0),
        .cfg_hold(1'b0),
        .cmd_start(1'b1),
        .cmd_stop(1'b0),
        .cmd_tap_init(1'b0),
        .stream_done(1'b0),
        .acc_re('0),
        .acc_im('0)
    );

    // Check that the run reaches a read of each store beside a capture write
    // The first forward read comes in cycle 1379, so the check at cycle 1450 needs a
    // run of at least 2,900 steps.
    logic [11:0] cycles = 12'd0;
    logic        fwd_seen = 1'b0;
    logic        fb_seen = 1'b0;

    always_ff @(posedge clk) begin
        cycles <= cycles + 12'd1;
        if (u_proof.fwd_read_last != 2'b00 && u_proof.u_store_fwd.bank_write != 2'b00) begin
            fwd_seen <= 1'b1;
        end
        if (u_proof.fb_read_last != 2'b00 && u_proof.u_store_fb.bank_write != 2'b00) begin
            fb_seen <= 1'b1;
        end
    end

    always_comb begin
        if (cycles == 12'd1450) begin
            run_reach: assert (fwd_seen && fb_seen);
        end
    end

endmodule
