// Released dpd_gram, written by make released-units from commit aa22585

module dpd_gram_released (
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
    // All four G values of streams 0, 1 and 4 lie within the five line positions, so
    // they are formed anew in every pass and need no history. Streams 2, 3, 5 and 6
    // form only their newest G and keep the three older ones.
    localparam int STREAMS = 7;
    localparam int JOBS = 16;
    localparam int HISTORY_STREAMS = 4;

    // Look up the line positions of t1 and t2, one-hot, for each job
    function automatic logic [9:0] job_select(input logic [3:0] job);
        logic [2:0] first;
        logic [2:0] second;
        if (job < 4'd4) begin
            first = 3'(job);
            second = 3'(job);
        end else if (job < 4'd8) begin
            first = 3'(job - 4'd4);
            second = 3'(job - 4'd3);
        end else if (job < 4'd10) begin
            first = 3'd0;
            second = 3'(job - 4'd6);
        end else if (job < 4'd14) begin
            first = 3'(job - 4'd9);
            second = 3'(job - 4'd10);
        end else begin
            first = 3'(job - 4'd12);
            second = 3'd0;
        end
        job_select = {5'b00001 << second, 5'b00001 << first};
    endfunction

    // Mark the first job of each stream
    function automatic logic job_starts_stream(input logic [3:0] job);
        job_starts_stream = job == 4'd0 || job == 4'd4 || job == 4'd8 || job == 4'd9
                            || job == 4'd10 || job == 4'd14 || job == 4'd15;
    endfunction

    // Mark the jobs of the streams with a history
    function automatic logic job_uses_history(input logic [3:0] job);
        job_uses_history = job == 4'd8 || job == 4'd9 || job == 4'd14 || job == 4'd15;
    endfunction

    // Run the sixteen jobs of a pass after each advance
    logic       job_active_q;
    logic [3:0] job_q;
    logic [3:0] job_next;
    logic [4:0] first_select_q;
    logic [4:0] second_select_q;
    logic       job_first_q;
    logic       job_history_q;

    assign job_next = advance ? 4'd0 : job_q + 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_active_q <= 1'b0;
            job_q <= 4'd0;
            first_select_q <= 5'd0;
            second_select_q <= 5'd0;
            job_first_q <= 1'b0;
            job_history_q <= 1'b0;
        end else if (advance || job_active_q) begin
            job_active_q <= advance || job_q != 4'(JOBS - 1);
            job_q <= job_next;
            {second_select_q, first_select_q} <= job_select(job_next);
            job_first_q <= job_starts_stream(job_next);
            job_history_q <= job_uses_history(job_next);
        end
    end

    // Pick the terms of t1 and the signs of t2
    logic [191:0] terms;
    logic [6:0]   signs;

    always_comb begin
        terms = '0;
        signs = '0;
        for (int q = 0; q < 5; q++) begin
            if (first_select_q[q]) begin
                terms = terms | line_phi[q*192 +: 192];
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
    logic signed [17:0] s_re_q;
    logic signed [17:0] s_im_q;
    logic               negate_re_q;
    logic               negate_im_q;

    always_ff @(posedge clk) begin
        s_re_q <= sum_re;
        s_im_q <= sum_im;
        negate_re_q <= signs[5];
        negate_im_q <= signs[6];
    end

    // Follow each job into the accumulate cycle
    logic g_active_q;
    logic g_shift_q;
    logic g_history_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            g_active_q <= 1'b0;
            g_shift_q <= 1'b0;
            g_history_q <= 1'b0;
        end else begin
            g_active_q <= job_active_q;
            g_shift_q <= job_active_q && job_first_q;
            g_history_q <= job_active_q && job_history_q;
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

    // Add G to the history sum or to the open entry
    // Each history entry holds the stream's G of the last three slots, newest first.
    // The entries rotate once per history job, so entry 0 always belongs to the
    // current stream.
    logic signed [18:0] history_re_q [HISTORY_STREAMS][3];
    logic signed [18:0] history_im_q [HISTORY_STREAMS][3];
    logic signed [20:0] closed_re_q [STREAMS-1];
    logic signed [20:0] closed_im_q [STREAMS-1];
    logic signed [20:0] open_re_q;
    logic signed [20:0] open_im_q;
    logic signed [20:0] carry_re;
    logic signed [20:0] carry_im;
    logic signed [20:0] entry_re;
    logic signed [20:0] entry_im;

    always_comb begin
        if (g_history_q) begin
            carry_re = 21'(history_re_q[0][0]) + 21'(history_re_q[0][1]) + 21'(history_re_q[0][2]);
            carry_im = 21'(history_im_q[0][0]) + 21'(history_im_q[0][1]) + 21'(history_im_q[0][2]);
        end else if (g_shift_q) begin
            carry_re = 21'sd0;
            carry_im = 21'sd0;
        end else begin
            carry_re = open_re_q;
            carry_im = open_im_q;
        end
        entry_re = carry_re + 21'(g_re);
        entry_im = carry_im + 21'(g_im);
    end

    // Rotate the history on history jobs
    logic history_clk;

    dpd_clkgate u_gate_history (
        .clk         (clk),
        .enable      (g_history_q),
        .test_enable (scan_en),
        .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk) begin
        for (int r = 0; r < HISTORY_STREAMS - 1; r++) begin
            history_re_q[r] <= history_re_q[r+1];
            history_im_q[r] <= history_im_q[r+1];
        end
        history_re_q[HISTORY_STREAMS-1][0] <= g_re;
        history_im_q[HISTORY_STREAMS-1][0] <= g_im;
        history_re_q[HISTORY_STREAMS-1][1] <= history_re_q[0][0];
        history_im_q[HISTORY_STREAMS-1][1] <= history_im_q[0][0];
        history_re_q[HISTORY_STREAMS-1][2] <= history_re_q[0][1];
        history_im_q[HISTORY_STREAMS-1][2] <= history_im_q[0][1];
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
