// DCD projection solver

module dpd_dcd (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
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

    // Clock each set-up register in its own cycle of the slot
    logic power_clk;
    logic diag_clk;
    logic amp_clk;

    dpd_clkgate u_gate_power (
        .clk         (clk),
        .enable      (slot_begin),
        .test_enable (scan_en),
        .gated_clk   (power_clk)
    );

    dpd_clkgate u_gate_diag (
        .clk         (clk),
        .enable      (begin_d1),
        .test_enable (scan_en),
        .gated_clk   (diag_clk)
    );

    dpd_clkgate u_gate_amp (
        .clk         (clk),
        .enable      (begin_d2),
        .test_enable (scan_en),
        .gated_clk   (amp_clk)
    );

    always_ff @(posedge power_clk) begin
        delta <= (err_power[31:12] > floor_level) ? err_power[31:12] : floor_level;
        power_log <= log2_floor(err_power);
        power_zero <= (err_power == 32'd0);
    end

    for (genvar q = 0; q < 4; q++) begin : g_diag
        always_ff @(posedge diag_clk) begin
            diag[q] <= 22'(a_re[(q*5)*21 +: 20]) + 22'(delta);
        end
    end

    // Start one step above log2(sqrt(P) / R_00), within 0..11
    logic [4:0]        power_half;
    logic signed [6:0] amp_estimate;

    assign power_half = (5'd31 - power_log) >> 1;
    assign amp_estimate = 7'(log2_floor({10'd0, diag[0]})) + 7'(power_half) - 7'sd18;

    // Reset to the amplitude of P = 0
    // The scale shift after the column registers covers scales up to 11 only, so the
    // first amplitude and both scale registers are reset into that range.
    always_ff @(posedge amp_clk or negedge rst_n) begin
        if (!rst_n) begin
            amp_first <= 4'd11;
        end else if (power_zero || amp_estimate > 7'sd11) begin
            amp_first <= 4'd11;
        end else if (amp_estimate < 7'sd0) begin
            amp_first <= 4'd0;
        end else begin
            amp_first <= amp_estimate[3:0];
        end
    end

    // Scale 11 - a: residual step 2^(scale - 9), threshold 2^(scale - 10), x step 2^scale
    assign scale_main = 4'd11 - amp_first;
    assign scale_half = (amp_first == 4'd11) ? 4'd0 : 4'd10 - amp_first;

    // Iteration control: threshold preparation, init, then 16 iterations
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
    logic       hit;
    logic [3:0] prep_scale;

    assign hit = hit_pos || hit_neg;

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
            use_half <= iter_on && (iter == 4'd7) && !(any_update || hit) && (amp_first != 4'd11);
            if (init_cycle) begin
                any_update <= 1'b0;
            end else if (iter_on && !iter[3] && hit) begin
                any_update <= 1'b1;
            end
        end
    end

    // Scale of the value prepared in each cycle, pass 2's amplitude from iteration 9 on
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prep_scale <= 4'd0;
        end else if (solve_start) begin
            prep_scale <= scale_half;
        end else if (half_cycle) begin
            prep_scale <= scale_main;
        end else if (iter_on && iter == 4'd7) begin
            prep_scale <= (any_update || hit) ? scale_main : scale_half;
        end
    end

    // Select the next column of the real form, unscaled
    logic [2:0]         prep_index;
    logic signed [21:0] prep_column [8];
    logic signed [23:0] prep_threshold;

    assign prep_index = (half_cycle || init_cycle) ? order_index(3'd0) : order_index(iter[2:0] + 3'd1);

    for (genvar row = 0; row < 8; row++) begin : g_prep
        localparam int SUB = row % 4;
        logic [1:0]         col_sub;
        logic signed [21:0] entry;

        always_comb begin
            col_sub = prep_index[1:0];
            if (3'(row) == prep_index) begin
                entry = diag[SUB];
            end else if ((row < 4) == !prep_index[2]) begin
                entry = 22'(signed'(a_re[(SUB*4 + 32'(col_sub))*21 +: 21]));
            end else if (row < 4) begin
                entry = -22'(signed'(a_im[(SUB*4 + 32'(col_sub))*21 +: 21]));
            end else begin
                entry = 22'(signed'(a_im[(SUB*4 + 32'(col_sub))*21 +: 21]));
            end
            prep_column[row] = entry;
        end
    end

    // The threshold stays below 2^22, so it needs no clamp
    assign prep_threshold = 24'((({12'd0, diag[prep_index[1:0]]} << prep_scale) + 34'd512) >> 10);

    // Prepared operands of the current index, and the halved threshold of index 1
    logic [7:0]         select;
    logic [3:0]         step_scale;
    logic [3:0]         step_scale_up;
    logic signed [21:0] column [8];
    logic signed [23:0] threshold;
    logic signed [23:0] threshold_half;

    // Take the halved threshold in the half cycle
    logic half_clk;
    logic operand_clk;

    dpd_clkgate u_gate_half (
        .clk         (clk),
        .enable      (half_cycle),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
        threshold_half <= prep_threshold;
    end

    // Load the operands only in the init cycle and the iterations
    // Nothing reads them outside the iterations, and an iteration follows only the init
    // cycle or another iteration, so the values that they hold while idle are never used.
    dpd_clkgate u_gate_operand (
        .clk         (clk),
        .enable      (init_cycle || iter_on),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        column <= prep_column;
        threshold <= prep_threshold;
        select <= 8'(1) << prep_index;
    end

    always_ff @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_scale <= 4'd0;
            step_scale_up <= 4'd1;
        end else begin
            step_scale <= prep_scale;
            step_scale_up <= prep_scale + 4'd1;
        end
    end

    // Iteration 8 uses the halved amplitude unless pass 1 updated
    logic signed [23:0] threshold_now;
    logic [3:0]         scale_now;

    assign threshold_now = use_half ? threshold_half : threshold;
    assign scale_now = use_half ? scale_half : step_scale;

    // Error history e1..e3 for the next slot, one component per cycle
    // The solver writes e3 from e2, then e2 from e1, then e1 from e0 from iteration 5
    // on, when e0 is held.
    logic signed [23:0] hist_re [1:3];
    logic signed [23:0] hist_im [1:3];
    logic signed [23:0] decay_in;
    logic signed [23:0] decay_out;

    always_comb begin
        case (iter)
            4'd0:    decay_in = hist_re[2];
            4'd1:    decay_in = hist_im[2];
            4'd2:    decay_in = hist_re[1];
            4'd3:    decay_in = hist_im[1];
            4'd5:    decay_in = e0_re;
            default: decay_in = e0_im;
        endcase
        decay_out = decay(decay_in, mu_shift);
    end

    // Clear every entry at a window start, else write one entry a cycle
    logic signed [23:0] hist_next;

    assign hist_next = win_clear ? '0 : decay_out;

    for (genvar lag = 1; lag < 4; lag++) begin : g_hist
        localparam logic [3:0] WRITE_RE = (lag == 1) ? 4'd5 : (lag == 2) ? 4'd2 : 4'd0;
        logic               re_clk;
        logic               im_clk;
        logic signed [23:0] re_q;
        logic signed [23:0] im_q;

        dpd_clkgate u_gate_re (
            .clk         (clk),
            .enable      (win_clear || (iter_on && iter == WRITE_RE)),
            .test_enable (scan_en),
            .gated_clk   (re_clk)
        );

        dpd_clkgate u_gate_im (
            .clk         (clk),
            .enable      (win_clear || (iter_on && iter == WRITE_RE + 4'd1)),
            .test_enable (scan_en),
            .gated_clk   (im_clk)
        );

        always_ff @(posedge re_clk) begin
            re_q <= hist_next;
        end

        always_ff @(posedge im_clk) begin
            im_q <= hist_next;
        end

        assign hist_re[lag] = re_q;
        assign hist_im[lag] = im_q;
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

    // Step direction from the sign of r_p, which settles before the compare
    // A hit with r_p >= 0 subtracts the rounded column, one with r_p < 0 adds it. The
    // adder inverts the operand and its rounding bit to subtract.
    logic               subtract;
    logic [3:0]         step_shift;
    logic signed [24:0] step_term [8];
    logic               step_carry [8];

    assign subtract = !res_pick[23];

    // Scale the held column to the step, one place less for the halved amplitude
    // Each step rounds for itself at bit 9 of the shifted column.
    // Pick the shift from two registers, so that no adder follows use_half
    assign step_shift = use_half ? step_scale : step_scale_up;

    for (genvar row = 0; row < 8; row++) begin : g_step
        logic signed [33:0] scaled;
        logic signed [23:0] magnitude;
        logic               round_bit;

        assign scaled = 34'(column[row]) <<< step_shift;
        assign magnitude = scaled[33:10];
        assign round_bit = scaled[9];
        assign step_term[row] = 25'(magnitude) ^ {25{subtract}};
        assign step_carry[row] = round_bit ^ subtract;
    end

    // Clock the residuals on init, a hit and the merge
    logic res_clk;
    logic wide_clk;

    dpd_clkgate u_gate_res (
        .clk         (clk),
        .enable      (init_cycle || hit),
        .test_enable (scan_en),
        .gated_clk   (res_clk)
    );

    dpd_clkgate u_gate_wide (
        .clk         (clk),
        .enable      (init_cycle || hit || merge_cycle),
        .test_enable (scan_en),
        .gated_clk   (wide_clk)
    );

    for (genvar row = 0; row < 8; row++) begin : g_res
        if (row % 4 != 0) begin : g_narrow
            localparam int LAG = row % 4;
            logic signed [23:0] res_q;
            logic signed [24:0] sum;
            logic signed [23:0] res_init;

            assign res_init = (row < 4) ? hist_re[LAG] : hist_im[LAG];
            assign sum = 25'(res_q) + step_term[row] + 25'(step_carry[row]);

            always_ff @(posedge res_clk) begin
                res_q <= init_cycle ? res_init : sat24(32'(sum));
            end

            assign res_view[row] = res_q;
        end else begin : g_wide
            logic signed [26:0] res_q;
            logic signed [23:0] error_in;
            logic signed [27:0] base;
            logic signed [27:0] step_wide;
            logic signed [27:0] sum;
            logic signed [26:0] next_step;

            assign error_in = (row == 0) ? e0_re : e0_im;
            assign base = 28'(res_q) + (merge_cycle ? 28'(error_in) : 28'sd0);
            assign step_wide = 28'(step_term[row]);
            assign sum = base + step_wide + 28'(step_carry[row]);
            assign next_step = exact_phase ? sum[26:0] : 27'(sat24(32'(sum)));

            // Exact sums before the merge, saturated residuals from iteration 5 on
            always_ff @(posedge wide_clk) begin
                if (init_cycle) begin
                    res_q <= '0;
                end else if (hit) begin
                    res_q <= next_step;
                end else begin
                    res_q <= 27'(sat24(32'(base)));
                end
            end

            assign res_view[row] = res_q[23:0];
        end
    end

    // Solution x in codes of 2^-13
    logic signed [13:0] x [8];
    logic signed [13:0] x_pick;
    logic signed [13:0] x_step;
    logic signed [13:0] x_next;

    always_comb begin
        x_pick = '0;
        for (int row = 0; row < 8; row++) begin
            if (select[row]) begin
                x_pick = x_pick | x[row];
            end
        end
    end

    assign x_step = 14'(1) << scale_now;
    assign x_next = x_pick + (x_step ^ {14{!subtract}}) + 14'(!subtract);

    // Clear every row at init, else write the selected row on a hit
    logic signed [13:0] x_load;

    assign x_load = init_cycle ? '0 : x_next;

    for (genvar row = 0; row < 8; row++) begin : g_x
        logic               x_clk;
        logic signed [13:0] x_q;

        dpd_clkgate u_gate_x (
            .clk         (clk),
            .enable      (init_cycle || (select[row] && hit)),
            .test_enable (scan_en),
            .gated_clk   (x_clk)
        );

        always_ff @(posedge x_clk) begin
            x_q <= x_load;
        end

        assign x[row] = x_q;
    end

    for (genvar row = 0; row < 8; row++) begin : g_h
        assign h[row*14 +: 14] = x[row];
    end

endmodule
