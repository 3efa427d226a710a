// Projection matrix

module dpd_gram (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               clear,
    input  logic               advance,
    input  logic [5*6*32-1:0]  line_phi,
    input  logic [5*7-1:0]     line_sign,
    input  logic [4:0]         line_valid,
    output logic [16*21-1:0]   a_re,
    output logic [16*21-1:0]   a_im
);

    // Streams 0 to 3 are G(n, n-j) for j = 0..3 and streams 4 to 6 are G(n-i, n)
    // for i = 1..3, with sample n at line position 0.
    localparam int STREAMS = 7;

    // Run one pass of the seven streams after advance or clear
    // Reset starts the same pass and matrix flush as clear, so that no output
    // depends on the registers without reset.
    logic       pass_active_q;
    logic [2:0] stream_q;
    logic       ring_active_q;
    logic [3:0] flush_count_q;
    logic       flush_promote;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_active_q <= 1'b1;
            stream_q <= 3'd0;
        end else if (advance || clear) begin
            pass_active_q <= 1'b1;
            stream_q <= 3'd0;
        end else if (pass_active_q) begin
            pass_active_q <= stream_q != 3'(STREAMS - 1);
            stream_q <= stream_q + 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_active_q <= 1'b0;
        end else begin
            ring_active_q <= pass_active_q;
        end
    end

    // Zero the matrix after clear
    // The pass after clear leaves zeros in the staging register because every
    // line position is invalid. Four promotions of it then clear the whole matrix.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_count_q <= 4'd12;
        end else if (clear) begin
            flush_count_q <= 4'd12;
        end else if (flush_count_q != 4'd0) begin
            flush_count_q <= flush_count_q - 4'd1;
        end
    end

    assign flush_promote = flush_count_q != 4'd0 && flush_count_q <= 4'd4;

    // Select the sample pair of the stream
    logic        row_stream;
    logic [1:0]  partner;
    logic [1:0]  term_position;
    logic [1:0]  sign_position;
    logic [191:0] terms;
    logic [6:0]  signs;
    logic        pair_valid;

    assign row_stream = stream_q < 3'd4;
    assign partner = row_stream ? stream_q[1:0] : 2'(stream_q - 3'd3);
    assign term_position = row_stream ? 2'd0 : partner;
    assign sign_position = row_stream ? partner : 2'd0;
    assign terms = line_phi[term_position * 192 +: 192];
    assign signs = line_sign[sign_position * 7 +: 7];
    assign pair_valid = line_valid[0] && line_valid[3'(partner)];

    // Sum the six terms with the signs of the partner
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

    // Register S, zero for a pair with an invalid sample
    logic signed [17:0] s_re_q;
    logic signed [17:0] s_im_q;
    logic               negate_re_q;
    logic               negate_im_q;

    always_ff @(posedge clk) begin
        s_re_q <= pair_valid ? sum_re : 18'sd0;
        s_im_q <= pair_valid ? sum_im : 18'sd0;
        negate_re_q <= signs[5];
        negate_im_q <= signs[6];
    end

    // Rotate the G history, one stream a cycle
    // Each entry holds the stream's G of the last three slots, newest first. The G
    // of m slots ago is added only while line position m is valid, so values from
    // before clear never reach A and clear leaves the history alone.
    logic                ring_clk;
    logic signed [18:0]  history_re_q [STREAMS][3];
    logic signed [18:0]  history_im_q [STREAMS][3];
    logic signed [20:0]  stage_re_q [STREAMS];
    logic signed [20:0]  stage_im_q [STREAMS];

    dpd_clkgate u_gate_ring (
        .clk         (clk),
        .enable      (ring_active_q),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
    );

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

    // Add the three older G values of the stream
    logic signed [20:0] entry_re;
    logic signed [20:0] entry_im;

    always_comb begin
        entry_re = 21'(g_re);
        entry_im = 21'(g_im);
        for (int m = 0; m < 3; m++) begin
            if (line_valid[m+1]) begin
                entry_re = entry_re + 21'(history_re_q[0][m]);
                entry_im = entry_im + 21'(history_im_q[0][m]);
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        for (int r = 0; r < STREAMS - 1; r++) begin
            history_re_q[r] <= history_re_q[r+1];
            history_im_q[r] <= history_im_q[r+1];
            stage_re_q[r] <= stage_re_q[r+1];
            stage_im_q[r] <= stage_im_q[r+1];
        end
        history_re_q[STREAMS-1][0] <= g_re;
        history_im_q[STREAMS-1][0] <= g_im;
        history_re_q[STREAMS-1][1] <= history_re_q[0][0];
        history_im_q[STREAMS-1][1] <= history_im_q[0][0];
        history_re_q[STREAMS-1][2] <= history_re_q[0][1];
        history_im_q[STREAMS-1][2] <= history_im_q[0][1];
        stage_re_q[STREAMS-1] <= entry_re;
        stage_im_q[STREAMS-1] <= entry_im;
    end

    // Promote the staged row and column, shift the rest down the diagonal
    logic               matrix_clk;
    logic signed [20:0] matrix_re_q [4][4];
    logic signed [20:0] matrix_im_q [4][4];

    dpd_clkgate u_gate_matrix (
        .clk         (clk),
        .enable      (advance || flush_promote),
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
                matrix_re_q[0][j] <= stage_re_q[j];
                matrix_im_q[0][j] <= stage_im_q[j];
            end
            for (int i = 1; i < 4; i++) begin
                matrix_re_q[i][0] <= stage_re_q[i+3];
                matrix_im_q[i][0] <= stage_im_q[i+3];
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
    assert property (@(posedge clk)
                     !advance || (!pass_active_q && !ring_active_q && flush_count_q == 4'd0));

endmodule
