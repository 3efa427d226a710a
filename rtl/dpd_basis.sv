// Basis generator

module dpd_basis (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               clear,
    input  logic               z_valid,
    input  logic [31:0]        z_data,
    output logic               z_ready,
    output logic               stage_valid,
    input  logic               advance,
    output logic [5*6*32-1:0]  line_phi,
    output logic [5*7-1:0]     line_sign
);

    // Multiplier operation tags, bit 3 marks a term product
    localparam logic [3:0] TAG_NONE     = 4'b0000;
    localparam logic [3:0] TAG_SQUARE_I = 4'b0001;
    localparam logic [3:0] TAG_SQUARE_Q = 4'b0010;
    localparam logic [3:0] TAG_RHO4     = 4'b0011;
    localparam logic [3:0] TAG_RHO3     = 4'b0100;
    localparam logic [3:0] TAG_RHO5     = 4'b0101;
    localparam logic [3:0] TAG_PHI      = 4'b1000;
    localparam logic [3:0] TAG_PHI_LAST = 4'b1001;

    // Sample schedule, counted from the accept cycle
    localparam logic [4:0] STEP_SQUARE_Q = 5'd1;
    localparam logic [4:0] STEP_RHO4     = 5'd4;
    localparam logic [4:0] STEP_EARLY    = 5'd5;
    localparam logic [4:0] STEP_LATE     = 5'd7;
    localparam logic [4:0] STEP_RHO3     = 5'd12;
    localparam logic [4:0] STEP_RHO5     = 5'd13;
    localparam logic [4:0] STEP_DONE     = 5'd14;
    localparam logic [3:0] TERMS_LAST    = 4'd9;

    logic        busy_q;
    logic [4:0]  step_q;
    logic [3:0]  term_q;
    logic [31:0] z_q;
    logic [31:0] power_q;
    logic [16:0] remainder_q;
    logic [15:0] root_q;
    logic [13:0] rho3_q;
    logic [13:0] rho4_q;
    logic [12:0] rho5_q;

    logic        accept;
    logic        front_issue;
    logic        stage_free;
    logic        term_ready;
    logic        term_issue;
    logic [14:0] rho1;
    logic [14:0] rho2;

    assign z_ready = !busy_q;
    assign accept = z_valid && !busy_q;
    assign rho1 = root_q[15:1];
    assign rho2 = power_q[31:17];

    // Issue term products into an empty staging register
    // The order is phi_3, phi_5, phi_2, phi_4, phi_6. The first two need only P2
    // and rho4, so they use the multiplier while the square root runs.
    assign front_issue = step_q == STEP_RHO3 || step_q == STEP_RHO5;
    assign stage_free = !stage_valid || advance;
    assign term_ready = (term_q < 4'd2 && step_q >= STEP_EARLY)
                        || (term_q < 4'd4 && step_q >= STEP_LATE)
                        || step_q == STEP_DONE;
    assign term_issue = busy_q && stage_free && term_ready && !front_issue;

    // Step through one sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            step_q <= 5'd0;
            term_q <= 4'd0;
        end else if (accept) begin
            busy_q <= 1'b1;
            step_q <= 5'd1;
            term_q <= 4'd0;
        end else if (clear) begin
            busy_q <= 1'b0;
        end else if (busy_q) begin
            if (step_q != STEP_DONE) begin
                step_q <= step_q + 5'd1;
            end
            if (term_issue) begin
                term_q <= term_q + 4'd1;
            end
            if (term_issue && term_q == TERMS_LAST) begin
                busy_q <= 1'b0;
            end
        end
    end

    // Radial polynomial of the next term product
    logic signed [15:0] polynomial;

    always_comb begin
        case (term_q[3:1])
            3'd0:    polynomial = signed'({1'b0, rho2} - 16'd2048);
            3'd1:    polynomial = signed'({2'b00, rho4_q} - 16'd512);
            3'd2:    polynomial = signed'({1'b0, rho1} - 16'd4096);
            3'd3:    polynomial = signed'({2'b00, rho3_q} - 16'd1024);
            default: polynomial = signed'({3'b000, rho5_q} - 16'd256);
        endcase
    end

    // Select the multiplier operands
    logic [15:0] operand_a;
    logic [15:0] operand_b;
    logic [3:0]  issue_tag;

    always_comb begin
        operand_a = polynomial;
        operand_b = term_q[0] ? z_q[31:16] : z_q[15:0];
        issue_tag = TAG_NONE;
        if (accept) begin
            operand_a = z_data[15:0];
            operand_b = z_data[15:0];
            issue_tag = TAG_SQUARE_I;
        end else if (term_issue) begin
            issue_tag = (term_q == TERMS_LAST) ? TAG_PHI_LAST : TAG_PHI;
        end else if (busy_q) begin
            case (step_q)
                STEP_SQUARE_Q: begin
                    operand_a = z_q[31:16];
                    operand_b = z_q[31:16];
                    issue_tag = TAG_SQUARE_Q;
                end
                STEP_RHO4: begin
                    operand_a = {1'b0, rho2};
                    operand_b = {1'b0, rho2};
                    issue_tag = TAG_RHO4;
                end
                STEP_RHO3: begin
                    operand_a = {1'b0, rho1};
                    operand_b = {1'b0, rho2};
                    issue_tag = TAG_RHO3;
                end
                STEP_RHO5: begin
                    operand_a = {1'b0, rho1};
                    operand_b = {2'b00, rho4_q};
                    issue_tag = TAG_RHO5;
                end
                default: begin
                end
            endcase
        end
    end

    // Multiply in two stages, split on the low byte of operand b
    logic signed [15:0] factor_a_q;
    logic        [15:0] factor_b_q;
    logic signed [23:0] partial_low_q;
    logic signed [23:0] partial_high_q;
    logic        [3:0]  tag_a_q;
    logic        [3:0]  tag_b_q;

    always_ff @(posedge clk) begin
        factor_a_q <= operand_a;
        factor_b_q <= operand_b;
        partial_low_q <= factor_a_q * signed'({1'b0, factor_b_q[7:0]});
        partial_high_q <= factor_a_q * signed'(factor_b_q[15:8]);
    end

    // Drop operations in flight on clear, but keep a sample taken in that cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_a_q <= TAG_NONE;
            tag_b_q <= TAG_NONE;
        end else begin
            tag_a_q <= (clear && busy_q) ? TAG_NONE : issue_tag;
            tag_b_q <= clear ? TAG_NONE : tag_a_q;
        end
    end

    // Sum the partial products, with rounding for terms and accumulation for P2
    logic [31:0] product;
    logic [31:0] round_term;
    logic [31:0] accumulate_term;

    assign round_term = tag_b_q[3] ? 32'h0000_4000 : 32'd0;
    assign accumulate_term = (tag_b_q == TAG_SQUARE_Q) ? power_q : 32'd0;
    assign product = 32'(partial_low_q) + {partial_high_q, 8'd0} + round_term + accumulate_term;

    // Hold the sample and its envelope powers
    always_ff @(posedge clk) begin
        if (accept) begin
            z_q <= z_data;
        end
        if (tag_b_q == TAG_SQUARE_I || tag_b_q == TAG_SQUARE_Q) begin
            power_q <= product;
        end
        if (tag_b_q == TAG_RHO4) begin
            rho4_q <= product[28:15];
        end
        if (tag_b_q == TAG_RHO3) begin
            rho3_q <= product[28:15];
        end
        if (tag_b_q == TAG_RHO5) begin
            rho5_q <= product[27:15];
        end
    end

    // Take two root bits a cycle, the top bits of P2 first
    logic [2:0]  sqrt_index;
    logic [3:0]  radicand_bits;
    logic [18:0] partial_1;
    logic [18:0] trial_1;
    logic        fits_1;
    logic [16:0] remainder_1;
    logic [15:0] root_1;
    logic [18:0] partial_2;
    logic [18:0] trial_2;
    logic        fits_2;

    assign sqrt_index = step_q[2:0] ^ 3'b100;
    assign radicand_bits = power_q[(7 - sqrt_index) * 4 +: 4];

    assign partial_1 = {remainder_q, radicand_bits[3:2]};
    assign trial_1 = {1'b0, root_q, 2'b01};
    assign fits_1 = partial_1 >= trial_1;
    assign remainder_1 = fits_1 ? 17'(partial_1 - trial_1) : partial_1[16:0];
    assign root_1 = {root_q[14:0], fits_1};

    assign partial_2 = {remainder_1, radicand_bits[1:0]};
    assign trial_2 = {1'b0, root_1, 2'b01};
    assign fits_2 = partial_2 >= trial_2;

    always_ff @(posedge clk) begin
        if (accept) begin
            remainder_q <= 17'd0;
            root_q <= 16'd0;
        end else if (busy_q && step_q >= STEP_RHO4 && step_q < STEP_RHO3) begin
            remainder_q <= fits_2 ? 17'(partial_2 - trial_2) : partial_2[16:0];
            root_q <= {root_1[14:0], fits_2};
        end
    end

    // Shift term products into the staging register, first product lowest
    logic         stage_clk;
    logic [159:0] stage_terms_q;
    logic [31:0]  stage_z_q;
    logic [6:0]   stage_sign_q;
    logic [6:0]   sign;
    logic         stage_valid_q;

    dpd_clkgate u_gate_stage (
        .clk         (clk),
        .enable      (tag_b_q[3]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        stage_terms_q <= {product[30:15], stage_terms_q[159:16]};
    end

    // Capture z and the signs after the last term issue
    // s_k is -1 where p_k < 0, that is where rho is below the offset c_k.
    assign sign[0] = rho1 < 15'd4096;
    assign sign[1] = rho2 < 15'd2048;
    assign sign[2] = rho3_q < 14'd1024;
    assign sign[3] = rho4_q < 14'd512;
    assign sign[4] = rho5_q < 13'd256;
    assign sign[5] = z_q[15];
    assign sign[6] = z_q[31];

    always_ff @(posedge clk) begin
        if (tag_a_q == TAG_PHI_LAST) begin
            stage_z_q <= z_q;
            stage_sign_q <= sign;
        end
    end

    // Put the terms in line order, phi_1 to phi_6
    logic [191:0] staged_terms;

    assign staged_terms = {stage_terms_q[159:128], stage_terms_q[63:32], stage_terms_q[127:96],
                           stage_terms_q[31:0], stage_terms_q[95:64], stage_z_q};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid_q <= 1'b0;
        end else if (clear || advance) begin
            stage_valid_q <= 1'b0;
        end else if (tag_b_q == TAG_PHI_LAST) begin
            stage_valid_q <= 1'b1;
        end
    end

    assign stage_valid = stage_valid_q;

    // Shift the line on advance
    // Clear leaves the line alone. The priming slots of a window replace every
    // position before an update slot reads it.
    logic         line_clk;
    logic [191:0] line_terms_q [5];
    logic [6:0]   line_sign_q [5];

    dpd_clkgate u_gate_line (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int q = 0; q < 5; q++) begin
                line_terms_q[q] <= 192'd0;
                line_sign_q[q] <= 7'd0;
            end
        end else begin
            line_terms_q[0] <= staged_terms;
            line_sign_q[0] <= stage_sign_q;
            for (int q = 1; q < 5; q++) begin
                line_terms_q[q] <= line_terms_q[q-1];
                line_sign_q[q] <= line_sign_q[q-1];
            end
        end
    end

    always_comb begin
        for (int q = 0; q < 5; q++) begin
            line_phi[q*192 +: 192] = line_terms_q[q];
            line_sign[q*7 +: 7] = line_sign_q[q];
        end
    end

    // Check that advance only takes a staged sample
    assert property (@(posedge clk) !advance || stage_valid_q);

endmodule
