// Projection matrix

module dpd_gram (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               advance,
    input  logic [5*6*32-1:0]  line_phi,
    input  logic [5*7-1:0]     line_sign,
    output logic [16*21-1:0]   a_re,
    output logic [16*21-1:0]   a_im
);

    // Streams 0 to 3 give A_0j for j = 0..3 and streams 4 to 6 give A_i0 for i = 1..3.
    // Every G of streams 0, 1 and 4 lies within the five line positions. Streams 2 and 5
    // each need one G from before the line and streams 3 and 6 two, and each of these
    // six was formed by a job of an earlier pass, so a pass keeps exactly those six.
    localparam int STREAMS = 7;
    localparam int JOBS = 22;

    // Look up the line positions of t1 and t2 for each job
    // The first job of streams 2, 3, 5 and 6 is the one whose G the next pass keeps.
    function automatic logic [5:0] job_positions(input logic [4:0] job);
        case (job)
            5'd0:    job_positions = {3'd0, 3'd0};
            5'd1:    job_positions = {3'd1, 3'd1};
            5'd2:    job_positions = {3'd2, 3'd2};
            5'd3:    job_positions = {3'd3, 3'd3};
            5'd4:    job_positions = {3'd0, 3'd1};
            5'd5:    job_positions = {3'd1, 3'd2};
            5'd6:    job_positions = {3'd2, 3'd3};
            5'd7:    job_positions = {3'd3, 3'd4};
            5'd8:    job_positions = {3'd2, 3'd4};
            5'd9:    job_positions = {3'd1, 3'd3};
            5'd10:   job_positions = {3'd0, 3'd2};
            5'd11:   job_positions = {3'd1, 3'd4};
            5'd12:   job_positions = {3'd0, 3'd3};
            5'd13:   job_positions = {3'd1, 3'd0};
            5'd14:   job_positions = {3'd2, 3'd1};
            5'd15:   job_positions = {3'd3, 3'd2};
            5'd16:   job_positions = {3'd4, 3'd3};
            5'd17:   job_positions = {3'd4, 3'd2};
            5'd18:   job_positions = {3'd3, 3'd1};
            5'd19:   job_positions = {3'd2, 3'd0};
            5'd20:   job_positions = {3'd4, 3'd1};
            default: job_positions = {3'd3, 3'd0};
        endcase
    endfunction

    function automatic logic [9:0] job_select(input logic [4:0] job);
        logic [5:0] positions;
        positions = job_positions(job);
        job_select = {5'b00001 << positions[2:0], 5'b00001 << positions[5:3]};
    endfunction

    // Mark the first job of each stream
    function automatic logic job_starts_stream(input logic [4:0] job);
        job_starts_stream = job == 5'd0 || job == 5'd4 || job == 5'd8 || job == 5'd11
                            || job == 5'd13 || job == 5'd17 || job == 5'd20;
    endfunction

    // Name the kept group of streams 2, 3, 5 and 6, one-hot
    function automatic logic [3:0] job_keeps(input logic [4:0] job);
        job_keeps = {job == 5'd20, job == 5'd17, job == 5'd11, job == 5'd8};
    endfunction

    // Run the jobs of a pass after each advance
    logic       job_clk;
    logic       job_active_q;
    logic [4:0] job_q;
    logic [4:0] job_next;
    logic [9:0] select_next;
    logic [2:0][4:0] first_select_q;
    logic [4:0] second_select_q;
    logic       job_first_q;
    logic [3:0] job_keep_q;

    assign job_next = advance ? 5'd0 : job_q + 5'd1;
    assign select_next = job_select(job_next);

    dpd_clkgate u_gate_job (
        .clk         (clk),
        .enable      (advance || job_active_q),
        .test_enable (scan_en),
        .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk or negedge rst_n) begin
        if (!rst_n) begin
            job_active_q <= 1'b0;
            job_q <= 5'd0;
            first_select_q <= '0;
            second_select_q <= 5'd0;
            job_first_q <= 1'b0;
            job_keep_q <= 4'd0;
        end else begin
            job_active_q <= advance || job_q != 5'(JOBS - 1);
            job_q <= job_next;
            // Keep a copy of the first select for each pair of terms, since one copy
            // drove all 192 bits of the pick and its fanout took about 1 ns at 125 MHz
            first_select_q <= {3{select_next[4:0]}};
            second_select_q <= select_next[9:5];
            job_first_q <= job_starts_stream(job_next);
            job_keep_q <= job_keeps(job_next);
        end
    end

    // Pick the terms of t1 and the signs of t2
    logic [191:0] terms;
    logic [6:0]   signs;

    always_comb begin
        terms = '0;
        signs = '0;
        for (int q = 0; q < 5; q++) begin
            for (int k = 0; k < 3; k++) begin
                if (first_select_q[k][q]) begin
                    terms[k*64 +: 64] = terms[k*64 +: 64] | line_phi[q*192 + k*64 +: 64];
                end
            end
            if (second_select_q[q]) begin
                signs = signs | line_sign[q*7 +: 7];
            end
        end
    end

    // Sum the six terms with the signs of t2
    logic signed [17:0] sum_re;
    logic signed [17:0] sum_im;
    logic signed [17:0] term_re;
    logic signed [17:0] term_im;

    always_comb begin
        sum_re = 18'(signed'(terms[15:0]));
        sum_im = 18'(signed'(terms[31:16]));
        for (int k = 1; k < 6; k++) begin
            term_re = 18'(signed'(terms[k*32 +: 16]));
            term_im = 18'(signed'(terms[k*32+16 +: 16]));
            if (signs[k-1]) begin
                sum_re = sum_re - term_re;
                sum_im = sum_im - term_im;
            end else begin
                sum_re = sum_re + term_re;
                sum_im = sum_im + term_im;
            end
        end
    end

    // Register S with the signs a and b of t2
    logic               sum_clk;
    logic signed [17:0] s_re_q;
    logic signed [17:0] s_im_q;
    logic               negate_re_q;
    logic               negate_im_q;

    dpd_clkgate u_gate_sum (
        .clk         (clk),
        .enable      (job_active_q),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        s_re_q <= sum_re;
        s_im_q <= sum_im;
        negate_re_q <= signs[5];
        negate_im_q <= signs[6];
    end

    // Follow each job into the accumulate cycle
    logic       g_active_q;
    logic       g_shift_q;
    logic [3:0] g_keep_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            g_active_q <= 1'b0;
            g_shift_q <= 1'b0;
            g_keep_q <= 4'd0;
        end else begin
            g_active_q <= job_active_q;
            g_shift_q <= job_first_q;
            g_keep_q <= job_keep_q;
        end
    end

    // Form G = c S with c = a - j b
    logic signed [18:0] a_s_re;
    logic signed [18:0] a_s_im;
    logic signed [18:0] b_s_re;
    logic signed [18:0] b_s_im;
    logic signed [18:0] g_re;
    logic signed [18:0] g_im;

    assign a_s_re = negate_re_q ? -19'(s_re_q) : 19'(s_re_q);
    assign a_s_im = negate_re_q ? -19'(s_im_q) : 19'(s_im_q);
    assign b_s_re = negate_im_q ? -19'(s_re_q) : 19'(s_re_q);
    assign b_s_im = negate_im_q ? -19'(s_im_q) : 19'(s_im_q);
    assign g_re = a_s_re + b_s_im;
    assign g_im = a_s_im - b_s_re;

    // Keep the G values that later passes read
    // Groups 0 to 3 belong to streams 2, 3, 5 and 6. Each keeps the G of its first job,
    // and groups 1 and 3 also keep the one before, which their streams read one pass later.
    // Each group's registers sit in their own block, since an array written on four
    // gated clocks reads as a memory to the formal tools.
    logic [3:0]         keep_clk;
    logic [3:0][18:0]   newer_re;
    logic [3:0][18:0]   newer_im;
    logic [1:0][18:0]   older_re;
    logic [1:0][18:0]   older_im;

    for (genvar group = 0; group < 4; group++) begin : g_keep
        logic signed [18:0] newer_re_q;
        logic signed [18:0] newer_im_q;

        dpd_clkgate u_gate_keep (
            .clk         (clk),
            .enable      (g_keep_q[group]),
            .test_enable (scan_en),
            .gated_clk   (keep_clk[group])
        );

        always_ff @(posedge keep_clk[group]) begin
            newer_re_q <= g_re;
            newer_im_q <= g_im;
        end

        assign newer_re[group] = newer_re_q;
        assign newer_im[group] = newer_im_q;

        if (group % 2 == 1) begin : g_older
            logic signed [18:0] older_re_q;
            logic signed [18:0] older_im_q;

            always_ff @(posedge keep_clk[group]) begin
                older_re_q <= newer_re_q;
                older_im_q <= newer_im_q;
            end

            assign older_re[group/2] = older_re_q;
            assign older_im[group/2] = older_im_q;
        end
    end

    // Add G to the kept values or to the open entry
    logic signed [20:0] closed_re_q [STREAMS-1];
    logic signed [20:0] closed_im_q [STREAMS-1];
    logic signed [20:0] open_re_q;
    logic signed [20:0] open_im_q;
    logic signed [18:0] kept_re;
    logic signed [18:0] kept_im;
    logic signed [18:0] kept_older_re;
    logic signed [18:0] kept_older_im;
    logic signed [20:0] carry_re;
    logic signed [20:0] carry_im;
    logic signed [20:0] entry_re;
    logic signed [20:0] entry_im;

    always_comb begin
        kept_re = '0;
        kept_im = '0;
        for (int group = 0; group < 4; group++) begin
            if (g_keep_q[group]) begin
                kept_re = kept_re | newer_re[group];
                kept_im = kept_im | newer_im[group];
            end
        end
        kept_older_re = '0;
        kept_older_im = '0;
        for (int pair = 0; pair < 2; pair++) begin
            if (g_keep_q[2*pair+1]) begin
                kept_older_re = kept_older_re | older_re[pair];
                kept_older_im = kept_older_im | older_im[pair];
            end
        end
        if (g_shift_q) begin
            carry_re = 21'(kept_re);
            carry_im = 21'(kept_im);
        end else begin
            carry_re = open_re_q;
            carry_im = open_im_q;
        end
        entry_re = carry_re + 21'(kept_older_re) + 21'(g_re);
        entry_im = carry_im + 21'(kept_older_im) + 21'(g_im);
    end

    // Open a new entry at the start of each stream, shifting the closed ones down
    logic shift_clk;
    logic entry_clk;

    dpd_clkgate u_gate_shift (
        .clk         (clk),
        .enable      (g_shift_q),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    dpd_clkgate u_gate_entry (
        .clk         (clk),
        .enable      (g_active_q),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge shift_clk) begin
        for (int r = 0; r < STREAMS - 2; r++) begin
            closed_re_q[r] <= closed_re_q[r+1];
            closed_im_q[r] <= closed_im_q[r+1];
        end
        closed_re_q[STREAMS-2] <= open_re_q;
        closed_im_q[STREAMS-2] <= open_im_q;
    end

    always_ff @(posedge entry_clk) begin
        open_re_q <= entry_re;
        open_im_q <= entry_im;
    end

    // List the staged entries by stream
    logic signed [20:0] staged_re [STREAMS];
    logic signed [20:0] staged_im [STREAMS];

    always_comb begin
        for (int r = 0; r < STREAMS - 1; r++) begin
            staged_re[r] = closed_re_q[r];
            staged_im[r] = closed_im_q[r];
        end
        staged_re[STREAMS-1] = open_re_q;
        staged_im[STREAMS-1] = open_im_q;
    end

    // Promote the staged row and column, shift the rest down the diagonal
    logic               matrix_clk;
    logic signed [20:0] matrix_re_q [4][4];
    logic signed [20:0] matrix_im_q [4][4];

    dpd_clkgate u_gate_matrix (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (matrix_clk)
    );

    always_ff @(posedge matrix_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                for (int j = 0; j < 4; j++) begin
                    matrix_re_q[i][j] <= 21'sd0;
                    matrix_im_q[i][j] <= 21'sd0;
                end
            end
        end else begin
            for (int j = 0; j < 4; j++) begin
                matrix_re_q[0][j] <= staged_re[j];
                matrix_im_q[0][j] <= staged_im[j];
            end
            for (int i = 1; i < 4; i++) begin
                matrix_re_q[i][0] <= staged_re[i+3];
                matrix_im_q[i][0] <= staged_im[i+3];
                for (int j = 1; j < 4; j++) begin
                    matrix_re_q[i][j] <= matrix_re_q[i-1][j-1];
                    matrix_im_q[i][j] <= matrix_im_q[i-1][j-1];
                end
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                a_re[(i*4+j)*21 +: 21] = matrix_re_q[i][j];
                a_im[(i*4+j)*21 +: 21] = matrix_im_q[i][j];
            end
        end
    end

    // Check that advances leave room for a whole pass
    assert property (@(posedge clk) !advance || (!job_active_q && !g_active_q));

endmodule
