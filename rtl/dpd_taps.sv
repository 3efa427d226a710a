// Tap bank, update and stream

module dpd_taps #(
    parameter int LANES = 2
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic [3:0]              mu_shift,
    input  logic                    hold,
    input  logic [6:0]              newest_sign,
    input  logic                    hist_shift,
    input  logic [8*14-1:0]         h,
    input  logic                    sign_en,
    input  logic [4:0]              sign_group,
    input  logic                    apply,
    input  logic                    tap_init,
    output logic [LANES*16-1:0]     op_re,
    output logic [LANES*16-1:0]     op_im,
    input  logic                    stream_start,
    output logic                    stream_done,
    input  logic [4:0]              tap_rd_index,
    output logic [47:0]             tap_rd_data,
    output logic [47:0]             m_tap_tdata,
    output logic                    m_tap_tvalid,
    output logic                    m_tap_tlast,
    input  logic                    m_tap_tready
);

    localparam int GROUPS = 24 / LANES;
    localparam logic signed [23:0] TAP_MAX = 24'sh7F_FFFF;
    localparam logic signed [15:0] OP_MAX = 16'sh7FFF;

    function automatic logic signed [23:0] sat24(input logic signed [25:0] value);
        if (value > 26'(TAP_MAX)) begin
            sat24 = TAP_MAX;
        end else if (value < -26'(TAP_MAX)) begin
            sat24 = -TAP_MAX;
        end else begin
            sat24 = value[23:0];
        end
    endfunction

    function automatic logic signed [15:0] sat16(input logic signed [16:0] value);
        if (value > 17'(OP_MAX)) begin
            sat16 = OP_MAX;
        end else if (value < -17'(OP_MAX)) begin
            sat16 = -OP_MAX;
        end else begin
            sat16 = value[15:0];
        end
    endfunction

    // s_k of a sample, 1 for negative; order index 0 is k = 1
    function automatic logic sign_of(input logic [6:0] sample, input int order);
        if (order == 0) begin
            sign_of = 1'b0;
        end else begin
            sign_of = sample[order - 1];
        end
    endfunction

    // Taps in flops, reset to the identity predistorter
    logic signed [23:0] tap_re [24];
    logic signed [23:0] tap_im [24];

    // Sign history of samples n-1..n-7 as {b, a, s6..s2}
    logic [6:0] hist [7];
    logic [6:0] hist_next [7];

    always_comb begin
        hist_next[0] = newest_sign;
        for (int t = 1; t < 7; t++) begin
            hist_next[t] = hist[t-1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int t = 0; t < 7; t++) begin
                hist[t] <= '0;
            end
        end else if (hist_shift) begin
            hist <= hist_next;
        end
    end

    // Sign stage: the group's first read takes the history as it will stand after the shift
    logic [6:0] sign_src [7];
    logic       sign_apply;
    logic [4:0] sign_group_q;

    always_comb begin
        for (int t = 0; t < 7; t++) begin
            sign_src[t] = hist_shift ? hist_next[t] : hist[t];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sign_apply <= 1'b0;
            sign_group_q <= '0;
        end else begin
            sign_apply <= sign_en && apply && !hold;
            sign_group_q <= sign_group;
        end
    end

    // Update stage control and clock-gate enables
    // The gates stay open and the bank loads the identity during reset and in the cycle after
    // it, so that the bank resets even where its gated clock would miss the reset edge.
    logic              init_q;
    logic [GROUPS-1:0] gate_en;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_q <= 1'b1;
            gate_en <= '1;
        end else begin
            init_q <= tap_init;
            for (int g = 0; g < GROUPS; g++) begin
                gate_en[g] <= tap_init || (sign_apply && (sign_group_q == 5'(g)));
            end
        end
    end

    // Sums and differences of the solution's components, shared by the lanes
    logic signed [14:0] h_sum [4];
    logic signed [14:0] h_diff [4];

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            h_sum[p] = 15'(signed'(h[p*14 +: 14])) + 15'(signed'(h[(p+4)*14 +: 14]));
            h_diff[p] = 15'(signed'(h[p*14 +: 14])) - 15'(signed'(h[(p+4)*14 +: 14]));
        end
    end

    // Stream position: beat, the conversion term and the tap read for them
    logic               stream_on;
    logic [4:0]         beat;
    logic [2:0]         term;
    logic               order_one;
    logic               beat_ready;
    logic               beat_load;
    logic [4:0]         stream_tap;
    logic [4:0]         read_group;
    logic [47:0]        beat_data;
    logic               beat_valid;
    logic               beat_last;
    logic               slice_ready;

    assign order_one = (beat[4:2] == 3'd0);
    assign beat_ready = !order_one || (term == 3'd6);
    assign beat_load = stream_on && beat_ready && (!beat_valid || slice_ready);

    // Read the term's tap, or the next beat's first tap while a beat waits
    always_comb begin
        if (!beat_ready) begin
            stream_tap = 5'({term, 2'b00}) + 5'(beat[1:0]);
        end else begin
            stream_tap = beat + 5'd1;
        end
    end

    // Register the read group from the next stream position
    // The group selects a 24-way read of the bank, so the stream counters' logic is
    // kept out of that path. The register equals the group that the current
    // position names in every cycle, reset included.
    function automatic logic [4:0] group_at(input logic on, input logic [4:0] at_beat,
                                            input logic [2:0] at_term, input logic [4:0] sign_at);
        logic       ready;
        logic [4:0] tap;
        ready = (at_beat[4:2] != 3'd0) || (at_term == 3'd6);
        tap = ready ? at_beat + 5'd1 : 5'({at_term, 2'b00}) + 5'(at_beat[1:0]);
        return on ? 5'(tap / LANES) : sign_at;
    endfunction

    logic       stream_on_next;
    logic [4:0] beat_next;
    logic [2:0] term_next;
    logic [4:0] read_group_q;
    logic [6:2] conv_step_q;

    always_comb begin
        stream_on_next = stream_on;
        beat_next = beat;
        term_next = term;
        if (stream_start) begin
            stream_on_next = 1'b1;
            beat_next = '0;
            term_next = '0;
        end else if (beat_load) begin
            stream_on_next = (beat != 5'd23);
            beat_next = beat + 5'd1;
            term_next = 3'd1;
        end else if (stream_on && !beat_ready) begin
            term_next = term + 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_group_q <= '0;
            conv_step_q <= '0;
        end else begin
            read_group_q <= group_at(stream_on_next, beat_next, term_next, sign_group);
            for (int k = 2; k <= 6; k++) begin
                conv_step_q[k] <= stream_on_next && beat_next[4:2] == 3'd0 && term_next == 3'(k - 1);
            end
        end
    end

    assign read_group = read_group_q;

    // Per lane: signs, increment D and the updated tap
    logic signed [23:0] load_re [LANES];
    logic signed [23:0] load_im [LANES];
    logic signed [23:0] pick_re [LANES];
    logic signed [23:0] pick_im [LANES];
    logic signed [24:0] w_re_q [LANES];
    logic signed [24:0] w_im_q [LANES];
    logic signed [24:0] acc_re;
    logic signed [24:0] acc_im;
    logic signed [24:0] lane_sum_re [LANES];
    logic signed [24:0] lane_sum_im [LANES];
    logic signed [24:0] conv_re;
    logic signed [24:0] conv_im;
    logic               conv_carry_re;
    logic               conv_carry_im;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        // Sign stage: s_k*a and s_k*b of samples n-1-m-p, p = 0..3
        // The delay m picks four rows of the history and the order k picks the bit in them.
        logic [6:0] sign_tap;
        logic [6:0] sign_row [4];
        logic [3:0] neg_a;
        logic [3:0] neg_b;

        assign sign_tap = 7'(sign_group) * 7'(LANES) + 7'(lane);

        always_comb begin
            for (int p = 0; p < 4; p++) begin
                sign_row[p] = '0;
                for (int m = 0; m < 4; m++) begin
                    if (sign_tap[1:0] == 2'(m)) begin
                        sign_row[p] = sign_src[m + p];
                    end
                end
            end
        end

        always_comb begin
            neg_a = '0;
            neg_b = '0;
            if (sign_group < 5'(GROUPS)) begin
                for (int p = 0; p < 4; p++) begin
                    for (int order = 0; order < 6; order++) begin
                        if (sign_tap[4:2] == 3'(order)) begin
                            neg_a[p] = sign_of(sign_row[p], order) ^ sign_row[p][5];
                            neg_b[p] = sign_of(sign_row[p], order) ^ sign_row[p][6];
                        end
                    end
                end
            end
        end

        // Term p is +-(Re h + Im h) in I and +-(Im h - Re h) in Q where the signs on a and b
        // are equal, otherwise the two swap. Pick and negation count are set in this stage.
        logic [3:0] swap_q;
        logic [3:0] neg_re_q;
        logic [3:0] neg_im_q;
        logic [2:0] count_re_q;
        logic [2:0] count_im_q;

        always_ff @(posedge clk) begin
            swap_q <= neg_a ^ neg_b;
            neg_re_q <= neg_a;
            neg_im_q <= ~neg_b;
            count_re_q <= 3'(neg_a[0]) + 3'(neg_a[1]) + 3'(neg_a[2]) + 3'(neg_a[3]);
            count_im_q <= 3'(!neg_b[0]) + 3'(!neg_b[1]) + 3'(!neg_b[2]) + 3'(!neg_b[3]);
        end

        // D stage: D = sum over p of s*c(t_p)*h_p, negated terms inverted and the count added
        logic signed [16:0] d_re;
        logic signed [16:0] d_im;
        logic signed [16:0] d_re_q;
        logic signed [16:0] d_im_q;
        logic signed [23:0] w_re_pick;
        logic signed [23:0] w_im_pick;

        always_comb begin
            d_re = 17'(count_re_q);
            d_im = 17'(count_im_q);
            for (int p = 0; p < 4; p++) begin
                d_re = d_re + (17'(swap_q[p] ? h_diff[p] : h_sum[p]) ^ {17{neg_re_q[p]}});
                d_im = d_im + (17'(swap_q[p] ? h_sum[p] : h_diff[p]) ^ {17{neg_im_q[p]}});
            end
        end

        always_comb begin
            w_re_pick = '0;
            w_im_pick = '0;
            for (int g = 0; g < GROUPS; g++) begin
                if (read_group == 5'(g)) begin
                    w_re_pick = tap_re[g*LANES + lane];
                    w_im_pick = tap_im[g*LANES + lane];
                end
            end
        end

        assign pick_re[lane] = w_re_pick;
        assign pick_im[lane] = w_im_pick;

        // Lane 0 holds the order-1 sum while the taps stream
        always_ff @(posedge clk) begin
            d_re_q <= sign_apply ? d_re : '0;
            d_im_q <= sign_apply ? d_im : '0;
            if (lane == 0 && stream_on) begin
                w_re_q[lane] <= acc_re;
                w_im_q[lane] <= acc_im;
            end else begin
                w_re_q[lane] <= 25'(w_re_pick);
                w_im_q[lane] <= 25'(w_im_pick);
            end
        end

        // Update stage: w + shift(D, 7 - M), with D shifted one bit further and truncated
        // The add rounds with the bit below as its carry. The operand is shift(w, -8) of the
        // unsaturated sum, which saturates to the same value. Lane 0's adder also forms the
        // order-1 conversion while the taps stream. No update runs then and D is 0, so the
        // two operands are merged by OR.
        logic signed [24:0] add_re;
        logic signed [24:0] add_im;
        logic               carry_re;
        logic               carry_im;
        logic signed [24:0] step_re;
        logic signed [24:0] step_im;
        logic signed [23:0] half_re;
        logic signed [23:0] half_im;
        logic signed [24:0] sum_re;
        logic signed [24:0] sum_im;
        logic signed [23:0] new_re;
        logic signed [23:0] new_im;

        assign step_re = 25'((33'(d_re_q) <<< 8) >>> mu_shift);
        assign step_im = 25'((33'(d_im_q) <<< 8) >>> mu_shift);
        assign half_re = 24'(step_re >>> 1);
        assign half_im = 24'(step_im >>> 1);
        assign add_re = 25'(half_re) | ((lane == 0) ? conv_re : '0);
        assign add_im = 25'(half_im) | ((lane == 0) ? conv_im : '0);
        assign carry_re = step_re[0] | ((lane == 0) && conv_carry_re);
        assign carry_im = step_im[0] | ((lane == 0) && conv_carry_im);
        assign sum_re = 25'(w_re_q[lane]) + add_re + 25'({1'b0, carry_re});
        assign sum_im = 25'(w_im_q[lane]) + add_im + 25'({1'b0, carry_im});
        assign lane_sum_re[lane] = sum_re;
        assign lane_sum_im[lane] = sum_im;
        assign new_re = sat24(26'(sum_re));
        assign new_im = sat24(26'(sum_im));
        assign op_re[lane*16 +: 16] = sat16(17'((sum_re + 25'sd128) >>> 8));
        assign op_im[lane*16 +: 16] = sat16(17'((sum_im + 25'sd128) >>> 8));

        // One identity load per lane, shared by its groups
        assign load_re[lane] = init_q ? '0 : new_re;
        assign load_im[lane] = init_q ? '0 : new_im;
    end

    // Tap bank, one clock gate per read group
    for (genvar g = 0; g < GROUPS; g++) begin : g_bank
        logic gated_clk;

        dpd_clkgate u_gate (
            .clk         (clk),
            .enable      (gate_en[g]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        for (genvar lane = 0; lane < LANES; lane++) begin : g_tap
            localparam int INDEX = g*LANES + lane;
            localparam logic signed [23:0] IDENTITY = (INDEX == 0) ? 24'sh10_0000 : 24'sh0;

            logic signed [23:0] re_q;
            logic signed [23:0] im_q;

            always_ff @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    re_q <= IDENTITY;
                    im_q <= '0;
                end else begin
                    re_q <= load_re[lane] | (init_q ? IDENTITY : '0);
                    im_q <= load_im[lane];
                end
            end

            assign tap_re[INDEX] = re_q;
            assign tap_im[INDEX] = im_q;
        end
    end

    // Readback of the unconverted tap
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_rd_data <= '0;
        end else if (tap_rd_index < 5'd24) begin
            tap_rd_data <= {tap_im[tap_rd_index], tap_re[tap_rd_index]};
        end else begin
            tap_rd_data <= '0;
        end
    end

    // Order-1 conversion, one term a cycle in lane 0
    // Term 0 loads w(1,m), and terms 1 to 5 subtract shift(w(k,m), -(k+1)) for k = 2..6 by
    // adding the inverted shift with the inverted rounding bit as carry. The sum then waits
    // in term 6 until its beat is taken. Partial sums need 25 bits.
    logic signed [23:0] stream_re;
    logic signed [23:0] stream_im;

    always_comb begin
        stream_re = '0;
        stream_im = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (5'(stream_tap % LANES) == 5'(lane)) begin
                stream_re = pick_re[lane];
                stream_im = pick_im[lane];
            end
        end
    end

    always_comb begin
        conv_re = '0;
        conv_im = '0;
        conv_carry_re = 1'b0;
        conv_carry_im = 1'b0;
        for (int k = 2; k <= 6; k++) begin
            if (conv_step_q[k]) begin
                conv_re = ~(25'(stream_re) >>> (k + 1));
                conv_im = ~(25'(stream_im) >>> (k + 1));
                conv_carry_re = !stream_re[k];
                conv_carry_im = !stream_im[k];
            end
        end
    end

    always_comb begin
        if (term == 3'd0 || beat_load) begin
            acc_re = 25'(stream_re);
            acc_im = 25'(stream_im);
        end else begin
            acc_re = lane_sum_re[0];
            acc_im = lane_sum_im[0];
        end
    end

    // Stream of 24 beats from lane 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_on <= 1'b0;
            beat <= '0;
            term <= '0;
            stream_done <= 1'b0;
            beat_data <= '0;
            beat_valid <= 1'b0;
            beat_last <= 1'b0;
        end else begin
            stream_done <= m_tap_tvalid && m_tap_tready && m_tap_tlast;
            stream_on <= stream_on_next;
            beat <= beat_next;
            term <= term_next;
            if (beat_load) begin
                beat_data <= {sat24(26'(w_im_q[0])), sat24(26'(w_re_q[0]))};
                beat_valid <= 1'b1;
                beat_last <= (beat == 5'd23);
            end else if (slice_ready) begin
                beat_valid <= 1'b0;
                beat_last <= 1'b0;
            end
        end
    end

    // Register the stream at the port
    // The slice costs one cycle at the end of a window, and m_tap_tready reaches only
    // its output register.
    dpd_stream_slice #(
        .WIDTH (49)
    ) u_slice (
        .clk     (clk),
        .rst_n   (rst_n),
        .s_data  ({beat_last, beat_data}),
        .s_valid (beat_valid),
        .s_ready (slice_ready),
        .m_data  ({m_tap_tlast, m_tap_tdata}),
        .m_valid (m_tap_tvalid),
        .m_ready (m_tap_tready)
    );

endmodule
