// Capture of sample pairs

module dpd_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [31:0] s_fwd_tdata,
    input  logic        s_fwd_tvalid,
    output logic        s_fwd_tready,
    input  logic [31:0] s_fb_tdata,
    input  logic        s_fb_tvalid,
    output logic        s_fb_tready,
    input  logic        capture_enable,
    input  logic        capture_restart,
    output logic        win_ready,
    output logic        win_index,
    input  logic        win_take,
    input  logic        win_release,
    output logic        store_active,
    output logic        write_en,
    output logic        write_win,
    output logic [9:0]  write_addr,
    output logic [31:0] write_fwd_data,
    output logic [31:0] write_fb_data,
    output logic [31:0] drops_count
);

    typedef enum logic [1:0] {
        WIN_FREE,
        WIN_FILL,
        WIN_FULL,
        WIN_OWNED
    } win_state_t;

    logic        ready_q;
    logic        pair;
    win_state_t  state_q [2];
    win_state_t  open_state [2];
    win_state_t  state_next [2];
    logic        last_fill_q;
    logic        older_q;
    logic        owned_index_q;
    logic [9:0]  fill_addr_q;
    logic        filling;
    logic        fill_win;
    logic        start_win;
    logic        start_ok;
    logic        write_now;
    logic        write_win_next;
    logic [9:0]  write_addr_next;
    logic        full_0;
    logic        full_1;
    logic        store_active_q;
    logic        write_en_q;
    logic        write_win_q;
    logic [9:0]  write_addr_q;
    logic        data_clk;
    logic [31:0] write_fwd_q;
    logic [31:0] write_fb_q;
    logic [31:0] drops_q;
    logic        drop_q;

    // Take only whole pairs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= 1'b1;
        end
    end

    assign pair = ready_q & s_fwd_tvalid & s_fb_tvalid;
    assign s_fwd_tready = pair;
    assign s_fb_tready = pair;

    // Hand over the oldest full window
    // Offer no window in a restart cycle, because the restart discards the full
    // windows that were not taken.
    assign full_0 = state_q[0] == WIN_FULL;
    assign full_1 = state_q[1] == WIN_FULL;
    assign win_ready = (full_0 | full_1) & !capture_restart;
    assign win_index = (full_0 & full_1) ? older_q : full_1;

    // Free every window on restart that the estimator does not own
    always_comb begin
        for (int win = 0; win < 2; win++) begin
            if (capture_restart && state_q[win] != WIN_OWNED) begin
                open_state[win] = WIN_FREE;
            end else begin
                open_state[win] = state_q[win];
            end
        end
    end

    // Continue the fill window or start a free one, the other window first
    assign filling = open_state[0] == WIN_FILL || open_state[1] == WIN_FILL;
    assign fill_win = open_state[1] == WIN_FILL;
    assign start_win = (open_state[!last_fill_q] == WIN_FREE) ? !last_fill_q : last_fill_q;
    assign start_ok = open_state[start_win] == WIN_FREE;
    assign write_now = pair & capture_enable & (filling | start_ok);
    assign write_win_next = filling ? fill_win : start_win;
    assign write_addr_next = filling ? fill_addr_q : 10'd0;

    always_comb begin
        state_next = open_state;
        if (write_now) begin
            if (write_addr_next == 10'd1023) begin
                state_next[write_win_next] = WIN_FULL;
            end else begin
                state_next[write_win_next] = WIN_FILL;
            end
        end
        if (win_release) begin
            state_next[owned_index_q] = WIN_FREE;
        end
        if (win_take) begin
            state_next[win_index] = WIN_OWNED;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q[0] <= WIN_FREE;
            state_q[1] <= WIN_FREE;
            last_fill_q <= 1'b1;
            older_q <= 1'b0;
            owned_index_q <= 1'b0;
            fill_addr_q <= 10'd0;
            drop_q <= 1'b0;
            drops_q <= 32'd0;
        end else begin
            // Check that the estimator claims one full window at a time
            assert (!win_take || ((full_0 || full_1) && (win_release || (state_q[0] != WIN_OWNED && state_q[1] != WIN_OWNED))));
            state_q <= state_next;
            if (write_now) begin
                fill_addr_q <= write_addr_next + 10'd1;
            end
            if (write_now && !filling) begin
                last_fill_q <= start_win;
            end
            if (write_now && write_addr_next == 10'd1023) begin
                older_q <= (open_state[!write_win_next] == WIN_FULL) ? !write_win_next : write_win_next;
            end
            if (win_take) begin
                owned_index_q <= win_index;
            end
            // Count a dropped pair a cycle after it, to keep the stream ports out of
            // the counter's carry chain
            drop_q <= pair && capture_enable && !filling && !start_ok;
            if (drop_q) begin
                drops_q <= drops_q + 32'd1;
            end
        end
    end

    // Keep the store clocks running while a window is in use
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_active_q <= 1'b0;
        end else begin
            store_active_q <= capture_enable | full_0 | full_1 | state_q[0] == WIN_OWNED | state_q[1] == WIN_OWNED;
        end
    end

    // Register the write toward the banks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_en_q <= 1'b0;
            write_win_q <= 1'b0;
            write_addr_q <= 10'd0;
        end else begin
            write_en_q <= write_now;
            if (write_now) begin
                write_win_q <= write_win_next;
                write_addr_q <= write_addr_next;
            end
        end
    end

    dpd_clkgate u_clkgate_data (
        .clk(clk),
        .enable(capture_enable),
        .test_enable(scan_en),
        .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
        if (write_now) begin
            write_fwd_q <= s_fwd_tdata;
            write_fb_q <= s_fb_tdata;
        end
    end

    assign store_active = store_active_q;
    assign write_en = write_en_q;
    assign write_win = write_win_q;
    assign write_addr = write_addr_q;
    assign write_fwd_data = write_fwd_q;
    assign write_fb_data = write_fb_q;
    assign drops_count = drops_q;

endmodule
