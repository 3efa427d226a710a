// Window and slot sequencer

module dpd_seq #(
    parameter int LANES = 2
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic                    win_ready,
    input  logic                    win_index,
    output logic                    win_take,
    output logic                    win_release,
    output logic                    rd_win,
    output logic                    fwd_rd_en,
    output logic [9:0]              fwd_rd_addr,
    output logic                    fb_rd_en,
    output logic [9:0]              fb_rd_addr,
    input  logic [31:0]             fwd_rd_data,
    input  logic [31:0]             fb_rd_data,

    input  logic [3:0]              cfg_mu_shift,
    input  logic [19:0]             cfg_floor,
    input  logic                    cfg_hold,
    input  logic                    cmd_start,
    input  logic                    cmd_stop,
    input  logic                    cmd_tap_init,
    output logic                    capture_enable,
    output logic                    capture_restart,
    output logic                    running,
    output logic                    stopped,
    output logic [31:0]             windows_count,
    output logic [31:0]             err_power,

    output logic [3:0]              mu_shift,
    output logic [19:0]             floor_level,
    output logic                    hold,

    output logic                    clear,
    output logic                    z_valid,
    output logic [31:0]             z_data,
    input  logic                    z_ready,
    input  logic                    stage_valid,
    output logic                    advance,

    output logic                    hist_shift,
    output logic                    sign_en,
    output logic [4:0]              sign_group,
    output logic                    apply,
    output logic                    tap_init,
    output logic                    stream_start,
    input  logic                    stream_done,

    output logic                    lane_load,
    output logic                    lane_first,
    output logic [4:0]              lane_group,
    output logic                    square_load,
    output logic signed [15:0]      square_re,
    output logic signed [15:0]      square_im,
    input  logic [LANES*40-1:0]     acc_re,
    input  logic [LANES*40-1:0]     acc_im,

    output logic                    slot_begin,
    output logic                    solve_start,
    output logic signed [23:0]      e0_re,
    output logic signed [23:0]      e0_im
);

    localparam int READS = 24 / LANES;
    localparam int PERIOD = READS + 16;
    localparam logic [10:0] FIRST_UPDATE = 11'd8;
    localparam logic [10:0] LAST_UPDATE = 11'd1024;
    localparam logic [10:0] PASS = 11'd1025;

    typedef enum logic [1:0] {
        ST_IDLE,
        ST_FILL,
        ST_SLOT,
        ST_STREAM
    } state_t;

    // Slot s holds sample s - 1 in the lanes: s = 0 is the fill slot,
    // s = 1..7 prime the histories, s = 8..1024 update, s = 1025 is the update-only pass
    state_t      state;
    logic [10:0] slot;
    logic [5:0]  cycle;
    logic        pushed;

    logic        in_slot;
    logic        is_update;
    logic        has_reads;
    logic        is_pass;
    logic        slot_end;
    logic        boundary;
    logic [10:0] next_slot;

    assign in_slot = (state == ST_SLOT);
    assign is_update = in_slot && (slot >= FIRST_UPDATE) && (slot <= LAST_UPDATE);
    assign has_reads = in_slot && (slot >= FIRST_UPDATE);
    assign is_pass = in_slot && (slot == PASS);
    assign slot_end = in_slot && !is_pass && (cycle >= 6'(PERIOD - 1));
    assign next_slot = (state == ST_FILL) ? 11'd0 : slot + 11'd1;

    // Slot boundary: every slot up to 1024 starts with an advance, the pass without one
    always_comb begin
        if (state == ST_FILL) begin
            boundary = pushed && stage_valid;
        end else if (slot_end) begin
            boundary = (slot == LAST_UPDATE) || stage_valid;
        end else begin
            boundary = 1'b0;
        end
    end

    assign advance = boundary && (next_slot <= LAST_UPDATE);
    assign hist_shift = boundary;

    // Tap unit: sign stage of group g in cycle g - 1, group 0 on the boundary
    always_comb begin
        if (boundary) begin
            sign_en = (next_slot >= FIRST_UPDATE);
            sign_group = '0;
            apply = (next_slot > FIRST_UPDATE);
        end else begin
            sign_en = has_reads && (cycle <= 6'(READS - 2));
            sign_group = 5'(cycle + 6'd1);
            apply = (slot > FIRST_UPDATE);
        end
    end

    // Lanes and solver
    assign lane_load = is_update && (cycle >= 6'd1) && (cycle <= 6'(READS));
    assign lane_first = (cycle == 6'd1);
    assign lane_group = 5'(cycle - 6'd1);
    assign slot_begin = is_update && (cycle == 6'd0);
    assign solve_start = is_update && (cycle == 6'(READS - 3));
    assign square_load = is_update && (cycle == 6'(READS + 5));
    assign stream_start = is_pass && (cycle == 6'(READS));

    // Commands: TAP_INIT, then STOP, then START within one cycle
    logic stopping;
    logic window_busy;
    logic stop_now;
    logic stop_idle;
    logic start_now;
    logic take;

    assign window_busy = (state != ST_IDLE);
    assign stop_now = cmd_stop && running;
    assign stop_idle = (stop_now || stopping) && !window_busy;
    assign start_now = cmd_start && (!running || (stop_now && !window_busy));
    assign take = (state == ST_IDLE) && running && !stopping && !cmd_stop && win_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            stopping <= 1'b0;
            stopped <= 1'b1;
            capture_enable <= 1'b0;
            capture_restart <= 1'b0;
            tap_init <= 1'b0;
        end else begin
            tap_init <= cmd_tap_init && !running;
            capture_restart <= start_now;
            if (start_now) begin
                running <= 1'b1;
                stopping <= 1'b0;
                stopped <= 1'b0;
                capture_enable <= 1'b1;
            end else if (stop_idle) begin
                running <= 1'b0;
                stopping <= 1'b0;
                stopped <= 1'b1;
                capture_enable <= 1'b0;
            end else if (stop_now) begin
                stopping <= 1'b1;
                capture_enable <= 1'b0;
            end
        end
    end

    // Window state and slot counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ST_IDLE;
            cycle <= '0;
            win_take <= 1'b0;
            win_release <= 1'b0;
            clear <= 1'b0;
        end else begin
            win_take <= take;
            clear <= take;
            win_release <= boundary && (next_slot == PASS);
            case (state)
                ST_IDLE: begin
                    if (take) begin
                        state <= ST_FILL;
                    end
                end
                ST_FILL: begin
                    if (boundary) begin
                        state <= ST_SLOT;
                        cycle <= '0;
                    end
                end
                ST_SLOT: begin
                    if (boundary) begin
                        cycle <= '0;
                    end else if (stream_start) begin
                        state <= ST_STREAM;
                    end else if (cycle < 6'(PERIOD)) begin
                        cycle <= cycle + 6'd1;
                    end
                end
                default: begin
                    if (stream_done) begin
                        state <= ST_IDLE;
                    end
                end
            endcase
        end
    end

    // Step the slot on each boundary, to 0 after the fill
    logic slot_clk;

    dpd_clkgate u_gate_slot (
        .clk         (clk),
        .enable      (boundary),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= '0;
        end else begin
            slot <= next_slot;
        end
    end

    // Take the window settings, with the hold request, with the window
    logic settings_clk;

    dpd_clkgate u_gate_settings (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_win <= 1'b0;
            mu_shift <= '0;
            floor_level <= '0;
            hold <= 1'b0;
        end else begin
            rd_win <= win_index;
            mu_shift <= cfg_mu_shift;
            floor_level <= cfg_floor;
            hold <= cfg_hold;
        end
    end

    // Count the streamed windows
    logic count_clk;

    dpd_clkgate u_gate_count (
        .clk         (clk),
        .enable      (stream_done),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            windows_count <= '0;
        end else begin
            windows_count <= windows_count + 32'd1;
        end
    end

    // Feedback samples into the basis: one read ahead, zero padding after t = 1023
    logic [10:0] fb_next;
    logic        fb_wait;
    logic [3:0]  fb_pipe;
    logic        zbuf_valid;
    logic        fetching;
    logic        fb_request;
    logic        z_pad;

    assign fetching = (state == ST_FILL) || (state == ST_SLOT);
    assign z_valid = zbuf_valid && fetching;
    assign fb_request = !take && !fb_pipe[3] && fetching && !zbuf_valid && !fb_wait && !fb_next[10];
    assign z_pad = !fb_pipe[3] && fetching && !zbuf_valid && !fb_wait && fb_next[10];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fb_wait <= 1'b0;
            fb_pipe <= '0;
            fb_rd_en <= 1'b0;
            zbuf_valid <= 1'b0;
            pushed <= 1'b0;
        end else begin
            fb_pipe <= {fb_pipe[2:0], fb_rd_en};
            fb_rd_en <= 1'b0;
            if (take) begin
                fb_wait <= 1'b0;
                zbuf_valid <= 1'b0;
                pushed <= 1'b0;
            end else begin
                if (z_valid && z_ready) begin
                    zbuf_valid <= 1'b0;
                    pushed <= 1'b1;
                end
                if (fb_pipe[3]) begin
                    zbuf_valid <= 1'b1;
                    fb_wait <= 1'b0;
                end else if (fetching && !zbuf_valid && !fb_wait) begin
                    if (fb_next[10]) begin
                        zbuf_valid <= 1'b1;
                    end else begin
                        fb_rd_en <= 1'b1;
                        fb_wait <= 1'b1;
                    end
                end
            end
        end
    end

    // Step the read pointer, hold the read address and the sample between loads
    logic fb_next_clk;
    logic fb_addr_clk;
    logic z_clk;

    dpd_clkgate u_gate_fb_next (
        .clk         (clk),
        .enable      (take || fb_request),
        .test_enable (scan_en),
        .gated_clk   (fb_next_clk)
    );

    always_ff @(posedge fb_next_clk or negedge rst_n) begin
        if (!rst_n) begin
            fb_next <= '0;
        end else begin
            fb_next <= take ? 11'd0 : fb_next + 11'd1;
        end
    end

    dpd_clkgate u_gate_fb_addr (
        .clk         (clk),
        .enable      (fb_request),
        .test_enable (scan_en),
        .gated_clk   (fb_addr_clk)
    );

    always_ff @(posedge fb_addr_clk or negedge rst_n) begin
        if (!rst_n) begin
            fb_rd_addr <= '0;
        end else begin
            fb_rd_addr <= fb_next[9:0];
        end
    end

    dpd_clkgate u_gate_z (
        .clk         (clk),
        .enable      (fb_pipe[3] || z_pad),
        .test_enable (scan_en),
        .gated_clk   (z_clk)
    );

    always_ff @(posedge z_clk) begin
        z_data <= fb_pipe[3] ? fb_rd_data : '0;
    end

    // Forward sample d(n) of the update slot
    logic [3:0]         fwd_pipe;
    logic signed [15:0] d_re;
    logic signed [15:0] d_im;

    logic               fwd_addr_clk;
    logic               d_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fwd_rd_en <= 1'b0;
            fwd_pipe <= '0;
        end else begin
            fwd_rd_en <= slot_begin;
            fwd_pipe <= {fwd_pipe[2:0], fwd_rd_en};
        end
    end

    dpd_clkgate u_gate_fwd_addr (
        .clk         (clk),
        .enable      (slot_begin),
        .test_enable (scan_en),
        .gated_clk   (fwd_addr_clk)
    );

    always_ff @(posedge fwd_addr_clk or negedge rst_n) begin
        if (!rst_n) begin
            fwd_rd_addr <= '0;
        end else begin
            fwd_rd_addr <= 10'(slot - 11'd1);
        end
    end

    dpd_clkgate u_gate_d (
        .clk         (clk),
        .enable      (fwd_pipe[3]),
        .test_enable (scan_en),
        .gated_clk   (d_clk)
    );

    always_ff @(posedge d_clk) begin
        d_re <= fwd_rd_data[15:0];
        d_im <= fwd_rd_data[31:16];
    end

    // Error e0 = 16 d - round(y / 256), as floor((4096 d + 127 - y) / 256)
    logic signed [40:0] y_re;
    logic signed [40:0] y_im;
    logic signed [40:0] diff_re;
    logic signed [40:0] diff_im;

    always_comb begin
        y_re = '0;
        y_im = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            y_re = y_re + 41'(signed'(acc_re[lane*40 +: 40]));
            y_im = y_im + 41'(signed'(acc_im[lane*40 +: 40]));
        end
        diff_re = (41'(d_re) <<< 12) + 41'sd127 - y_re;
        diff_im = (41'(d_im) <<< 12) + 41'sd127 - y_im;
    end

    function automatic logic signed [23:0] sat24(input logic signed [32:0] value);
        if (value > 33'sd8388607) begin
            sat24 = 24'sh7F_FFFF;
        end else if (value < -33'sd8388607) begin
            sat24 = -24'sh7F_FFFF;
        end else begin
            sat24 = value[23:0];
        end
    endfunction

    function automatic logic signed [15:0] sat16(input logic signed [20:0] value);
        if (value > 21'sd32767) begin
            sat16 = 16'sh7FFF;
        end else if (value < -21'sd32767) begin
            sat16 = -16'sh7FFF;
        end else begin
            sat16 = value[15:0];
        end
    endfunction

    logic e0_clk;

    dpd_clkgate u_gate_e0 (
        .clk         (clk),
        .enable      (is_update && (cycle == 6'(READS + 4))),
        .test_enable (scan_en),
        .gated_clk   (e0_clk)
    );

    always_ff @(posedge e0_clk) begin
        e0_re <= sat24(33'(diff_re >>> 8));
        e0_im <= sat24(33'(diff_im >>> 8));
    end

    // Error power: q = round(e0 / 16) squared in lane 0, then P += (|q|^2 - P) / 32
    assign square_re = sat16(21'(e0_re >>> 4) + 21'(e0_re[3]));
    assign square_im = sat16(21'(e0_im >>> 4) + 21'(e0_im[3]));

    logic signed [32:0] power_step;
    logic               step_clk;
    logic               power_clk;

    dpd_clkgate u_gate_step (
        .clk         (clk),
        .enable      (is_update && (cycle == 6'(READS + 9))),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
        power_step <= $signed({1'b0, acc_im[31:0]}) - $signed({1'b0, err_power});
    end

    dpd_clkgate u_gate_power (
        .clk         (clk),
        .enable      (is_update && (cycle == 6'(READS + 10))),
        .test_enable (scan_en),
        .gated_clk   (power_clk)
    );

    always_ff @(posedge power_clk or negedge rst_n) begin
        if (!rst_n) begin
            err_power <= '0;
        end else begin
            err_power <= err_power + 32'(power_step >>> 5);
        end
    end

endmodule
