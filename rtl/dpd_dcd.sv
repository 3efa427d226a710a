// DCD projection solver

module dpd_dcd (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [3:0]         mu_shift,
    input  logic [19:0]        floor_level,
    input  logic [31:0]        err_power,
    input  logic [16*21-1:0]   a_re,
    input  logic [16*21-1:0]   a_im,
    input  logic               win_clear,
    input  logic               slot_begin,
    input  logic               solve_start,
    input  logic signed [23:0] e0_re,
    input  logic signed [23:0] e0_im,
    output logic [8*14-1:0]    h
);

    localparam logic signed [23:0] RES_MAX = 24'sh7F_FFFF;

    // Cyclic visiting order 1, 2, 3, 5, 6, 7, 0, 4
    function automatic logic [2:0] order_index(input logic [2:0] step);
        case (step)
            3'd0:    order_index = 3'd1;
            3'd1:    order_index = 3'd2;
            3'd2:    order_index = 3'd3;
            3'd3:    order_index = 3'd5;
            3'd4:    order_index = 3'd6;
            3'd5:    order_index = 3'd7;
            3'd6:    order_index = 3'd0;
            default: order_index = 3'd4;
        endcase
    endfunction

    function automatic logic signed [23:0] sat24(input logic signed [31:0] value);
        if (value > 32'(RES_MAX)) begin
            sat24 = RES_MAX;
        end else if (value < -32'(RES_MAX)) begin
            sat24 = -RES_MAX;
        end else begin
            sat24 = value[23:0];
        end
    endfunction

    function automatic logic [4:0] log2_floor(input logic [31:0] value);
        log2_floor = 5'd0;
        for (int bit_index = 1; bit_index < 32; bit_index++) begin
            if (value[bit_index]) begin
                log2_floor = 5'(bit_index);
            end
        end
    endfunction

    function automatic logic signed [23:0] decay(input logic signed [23:0] value, input logic [3:0] shift);
        if (shift == 4'd0) begin
            decay = '0;
        end else begin
            decay = value - (value >>> shift);
        end
    endfunction

    // Slot set-up: delta, diagonal, first amplitude
    logic        begin_d1;
    logic        begin_d2;
    logic [19:0] delta;
    logic [4:0]  power_log;
    logic        power_zero;
    logic [21:0] diag [4];
    logic [3:0]  amp_first;
    logic [3:0]  scale_main;
    logic [3:0]  scale_half;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            begin_d1 <= 1'b0;
            begin_d2 <= 1'b0;
        end else begin
            begin_d1 <= slot_begin;
            begin_d2 <= begin_d1;
        end
    end

    always_ff @(posedge clk) begin
        if (slot_begin) begin
            delta <= (err_power[31:12] > floor_level) ? err_power[31:12] : floor_level;
            power_log <= log2_floor(err_power);
            power_zero <= (err_power == 32'd0);
        end
    end

    for (genvar q = 0; q < 4; q++) begin : g_diag
        always_ff @(posedge clk) begin
            if (begin_d1) begin
                diag[q] <= 22'(a_re[(q*5)*21 +: 20]) + 22'(delta);
            end
        end
    end

    // Start one step above log2(sqrt(P) / R_00), within 0..11
    logic [4:0]        power_half;
    logic signed [6:0] amp_estimate;

    assign power_half = (5'd31 - power_log) >> 1;
    assign amp_estimate = 7'(log2_floor({10'd0, diag[0]})) + 7'(power_half) - 7'sd18;

    always_ff @(posedge clk) begin
        if (begin_d2) begin
            if (power_zero || amp_estimate > 7'sd11) begin
                amp_first <= 4'd11;
            end else if (amp_estimate < 7'sd0) begin
                amp_first <= 4'd0;
            end else begin
                amp_first <= amp_estimate[3:0];
            end
        end
    end

    // Scale 11 - a: residual step 2^(scale - 9), threshold 2^(scale - 10), x step 2^scale
    assign scale_main = 4'd11 - amp_first;
    assign scale_half = (amp_first == 4'd11) ? 4'd0 : 4'd10 - amp_first;

    // Iteration control: half-column preparation, init, then 16 iterations
    logic       half_cycle;
    logic       init_cycle;
    logic       iter_on;
    logic [3:0] iter;
    logic       exact_phase;
    logic       merge_cycle;
    logic       use_half;
    logic       any_update;
    logic       hit_pos;
    logic       hit_neg;
    logic [3:0] prep_scale;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_cycle <= 1'b0;
            init_cycle <= 1'b0;
            iter_on <= 1'b0;
            iter <= 4'd0;
            exact_phase <= 1'b0;
            merge_cycle <= 1'b0;
            use_half <= 1'b0;
            any_update <= 1'b0;
        end else begin
            half_cycle <= solve_start;
            init_cycle <= half_cycle;
            if (init_cycle) begin
                iter_on <= 1'b1;
                iter <= 4'd0;
            end else if (iter_on) begin
                iter_on <= (iter != 4'd15);
                iter <= iter + 4'd1;
            end
            exact_phase <= init_cycle || (iter_on && iter < 4'd4);
            merge_cycle <= iter_on && (iter == 4'd4);
            use_half <= iter_on && (iter == 4'd7) && !(any_update || hit_pos || hit_neg);
            if (init_cycle) begin
                any_update <= 1'b0;
            end else if (iter_on && !iter[3] && (hit_pos || hit_neg)) begin
                any_update <= 1'b1;
            end
        end
    end

    // Scale of the column prepared in each cycle, pass 2's amplitude from iteration 9 on
    always_ff @(posedge clk) begin
        if (solve_start) begin
            prep_scale <= scale_half;
        end else if (half_cycle) begin
            prep_scale <= scale_main;
        end else if (iter_on && iter == 4'd7) begin
            prep_scale <= (any_update || hit_pos || hit_neg) ? scale_main : scale_half;
        end
    end

    // Column preparation for the next iteration
    logic [2:0]         prep_index;
    logic signed [23:0] prep_column [8];
    logic signed [23:0] prep_threshold;

    assign prep_index = (half_cycle || init_cycle) ? order_index(3'd0) : order_index(iter[2:0] + 3'd1);

    for (genvar row = 0; row < 8; row++) begin : g_prep
        localparam int SUB = row % 4;
        logic [1:0]         col_sub;
        logic signed [21:0] entry;
        logic               negate;
        logic signed [21:0] operand;

        always_comb begin
            col_sub = prep_index[1:0];
            if ((row < 4) == !prep_index[2]) begin
                if (32'(col_sub) == SUB) begin
                    entry = diag[col_sub];
                end else begin
                    entry = 22'(signed'(a_re[(SUB*4 + 32'(col_sub))*21 +: 21]));
                end
            end else begin
                entry = 22'(signed'(a_im[(SUB*4 + 32'(col_sub))*21 +: 21]));
            end
            negate = prep_index[2] && (row < 4);
            operand = negate ? ~entry : entry;
            prep_column[row] = 24'(((34'(operand) <<< prep_scale) + (34'(negate) << prep_scale) + 34'sd256) >>> 9);
        end
    end

    // The threshold stays below 2^22, so it needs no clamp
    assign prep_threshold = 24'((({12'd0, diag[prep_index[1:0]]} << prep_scale) + 34'd512) >> 10);

    // Prepared operands: current index and the halved pass-1 column 1
    logic [7:0]         select;
    logic [3:0]         step_scale;
    logic signed [23:0] column [8];
    logic signed [23:0] threshold;
    logic signed [23:0] column_half [8];
    logic signed [23:0] threshold_half;

    always_ff @(posedge clk) begin
        if (half_cycle) begin
            column_half <= prep_column;
            threshold_half <= prep_threshold;
        end
        if (init_cycle || iter_on) begin
            column <= prep_column;
            threshold <= prep_threshold;
            select <= 8'(1) << prep_index;
            step_scale <= prep_scale;
        end
    end

    // Iteration 8 uses the halved amplitude unless pass 1 updated
    logic signed [23:0] threshold_now;
    logic [3:0]         scale_now;
    logic signed [23:0] column_now [8];

    assign threshold_now = use_half ? threshold_half : threshold;
    assign scale_now = use_half ? scale_half : step_scale;

    for (genvar row = 0; row < 8; row++) begin : g_column_now
        assign column_now[row] = use_half ? column_half[row] : column[row];
    end

    // Error history e1..e3 for the next slot
    logic signed [23:0] hist_re [1:3];
    logic signed [23:0] hist_im [1:3];
    logic signed [23:0] decay_in_re;
    logic signed [23:0] decay_in_im;
    logic signed [23:0] decay_re;
    logic signed [23:0] decay_im;

    always_comb begin
        if (iter == 4'd0) begin
            decay_in_re = hist_re[2];
            decay_in_im = hist_im[2];
        end else if (iter == 4'd1) begin
            decay_in_re = hist_re[1];
            decay_in_im = hist_im[1];
        end else begin
            decay_in_re = e0_re;
            decay_in_im = e0_im;
        end
        decay_re = decay(decay_in_re, mu_shift);
        decay_im = decay(decay_in_im, mu_shift);
    end

    always_ff @(posedge clk) begin
        if (win_clear) begin
            for (int j = 1; j < 4; j++) begin
                hist_re[j] <= '0;
                hist_im[j] <= '0;
            end
        end else if (iter_on) begin
            if (iter == 4'd0) begin
                hist_re[3] <= decay_re;
                hist_im[3] <= decay_im;
            end
            if (iter == 4'd1) begin
                hist_re[2] <= decay_re;
                hist_im[2] <= decay_im;
            end
            if (iter == 4'd5) begin
                hist_re[1] <= decay_re;
                hist_im[1] <= decay_im;
            end
        end
    end

    // Residuals: rows 0 and 4 hold exact corrections until e0 is merged
    logic signed [23:0] res_view [8];
    logic signed [23:0] res_pick;

    always_comb begin
        res_pick = '0;
        for (int row = 0; row < 8; row++) begin
            if (select[row]) begin
                res_pick = res_pick | res_view[row];
            end
        end
    end

    // Compare |r_p| with the threshold as r_p > t or -r_p - 1 >= t
    assign hit_pos = iter_on && (res_pick > threshold_now);
    assign hit_neg = iter_on && (~res_pick >= threshold_now);

    for (genvar row = 0; row < 8; row++) begin : g_res
        if (row % 4 != 0) begin : g_narrow
            localparam int LAG = row % 4;
            logic signed [23:0] res_q;
            logic signed [23:0] res_minus;
            logic signed [23:0] res_plus;
            logic signed [23:0] res_init;

            assign res_init = (row < 4) ? hist_re[LAG] : hist_im[LAG];
            assign res_minus = sat24(32'(res_q) - 32'(column_now[row]));
            assign res_plus = sat24(32'(res_q) + 32'(column_now[row]));

            always_ff @(posedge clk) begin
                if (init_cycle) begin
                    res_q <= res_init;
                end else if (hit_pos) begin
                    res_q <= res_minus;
                end else if (hit_neg) begin
                    res_q <= res_plus;
                end
            end

            assign res_view[row] = res_q;
        end else begin : g_wide
            logic signed [26:0] res_q;
            logic signed [23:0] error_in;
            logic signed [27:0] base;
            logic signed [27:0] sum_minus;
            logic signed [27:0] sum_plus;
            logic signed [26:0] next_minus;
            logic signed [26:0] next_plus;
            logic signed [26:0] next_hold;

            assign error_in = (row == 0) ? e0_re : e0_im;
            assign base = 28'(res_q) + (merge_cycle ? 28'(error_in) : 28'sd0);
            assign sum_minus = 28'(res_q) + (merge_cycle ? 28'(error_in) : 28'sd0) - 28'(column_now[row]);
            assign sum_plus = 28'(res_q) + (merge_cycle ? 28'(error_in) : 28'sd0) + 28'(column_now[row]);

            // Exact sums before the merge, saturated residuals from iteration 5 on
            always_comb begin
                if (exact_phase) begin
                    next_minus = sum_minus[26:0];
                    next_plus = sum_plus[26:0];
                    next_hold = res_q;
                end else begin
                    next_minus = 27'(sat24(32'(sum_minus)));
                    next_plus = 27'(sat24(32'(sum_plus)));
                    next_hold = 27'(sat24(32'(base)));
                end
            end

            always_ff @(posedge clk) begin
                if (init_cycle) begin
                    res_q <= '0;
                end else if (hit_pos) begin
                    res_q <= next_minus;
                end else if (hit_neg) begin
                    res_q <= next_plus;
                end else if (iter_on) begin
                    res_q <= next_hold;
                end
            end

            assign res_view[row] = res_q[23:0];
        end
    end

    // Solution x in codes of 2^-13
    logic signed [13:0] x [8];
    logic signed [13:0] x_pick;
    logic signed [13:0] x_step;
    logic signed [13:0] x_minus;
    logic signed [13:0] x_plus;

    always_comb begin
        x_pick = '0;
        for (int row = 0; row < 8; row++) begin
            if (select[row]) begin
                x_pick = x_pick | x[row];
            end
        end
    end

    assign x_step = 14'(1) << scale_now;
    assign x_plus = x_pick + x_step;
    assign x_minus = x_pick - x_step;

    always_ff @(posedge clk) begin
        for (int row = 0; row < 8; row++) begin
            if (init_cycle) begin
                x[row] <= '0;
            end else if (select[row] && hit_pos) begin
                x[row] <= x_plus;
            end else if (select[row] && hit_neg) begin
                x[row] <= x_minus;
            end
        end
    end

    for (genvar row = 0; row < 8; row++) begin : g_h
        assign h[row*14 +: 14] = x[row];
    end

endmodule
