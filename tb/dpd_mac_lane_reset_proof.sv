// Lane against the released lane from reset, formal harness

module dpd_mac_lane_reset_proof #(
    parameter int LANES = 1,
    parameter int LANE  = 0
) (
    input  logic               rst_n,
    input  logic               load,
    input  logic               first,
    input  logic [4:0]         group,
    input  logic [5*6*32-1:0]  line_phi,
    input  logic signed [15:0] tap_re,
    input  logic signed [15:0] tap_im,
    input  logic               square,
    input  logic signed [15:0] square_re,
    input  logic signed [15:0] square_im
);

    import dpd_mac_lane_forms_pkg::*;

    logic               clk;
    logic signed [39:0] acc_re;
    logic signed [39:0] acc_im;
    logic signed [39:0] released_re;
    logic signed [39:0] released_im;

    dpd_mac_lane #(.LANES(LANES), .LANE(LANE)) u_lane (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .load(load), .first(first), .group(group),
        .line_phi(line_phi), .tap_re(tap_re), .tap_im(tap_im), .square(square),
        .square_re(square_re), .square_im(square_im), .acc_re(acc_re), .acc_im(acc_im)
    );

    dpd_mac_lane_released #(.LANES(LANES), .LANE(LANE)) u_released (
        .clk(clk), .rst_n(rst_n), .load(load), .first(first), .group(group),
        .line_phi(line_phi), .tap_re(tap_re), .tap_im(tap_im), .square(square),
        .square_re(square_re), .square_im(square_im), .acc_re(released_re), .acc_im(released_im)
    );

    // Clock from the global clock, reset in the first cycle
    logic started = 1'b0;

    dpd_proof_clock u_clock (.clk(clk));

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // Mark the released accumulator defined once a cleared accumulate has written it
    // Neither lane resets its accumulators, so they start free and apart, and the
    // released one holds no defined value before that write.
    logic defined = 1'b0;

    always_ff @(posedge clk) begin
        if (u_released.valid_pipe[2] && u_released.first_pipe[2]) begin
            defined <= 1'b1;
        end
    end

    // Keep the operand registers of both lanes two cycles late
    // The copies start free like every register, so the products are paired only
    // from the second edge on, when both copies hold values of the lanes.
    logic [1:0] copied = 2'b00;
    logic signed [15:0] operands_1 [4];
    logic signed [15:0] operands_2 [4];
    logic signed [15:0] released_1 [4];
    logic signed [15:0] released_2 [4];
    logic signed [15:0] a2, b2, c2, d2;

    always_ff @(posedge clk) begin
        copied <= {copied[0], 1'b1};
        operands_1 <= '{u_lane.phi_re_q, u_lane.phi_im_q, u_lane.tap_re_q, u_lane.tap_im_q};
        operands_2 <= operands_1;
        released_1 <= '{u_released.phi_re_q, u_released.phi_im_q, u_released.tap_re_q, u_released.tap_im_q};
        released_2 <= released_1;
    end

    assign {a2, b2, c2, d2} = {operands_2[0], operands_2[1], operands_2[2], operands_2[3]};

    // Keep the multiplier stage registers one cycle late
    logic signed [15:0] x_late [3];
    logic signed [16:0] sum_late [3];
    logic signed [24:0] low_late [4];
    logic signed [23:0] high_late [4];

    always_ff @(posedge clk) begin
        x_late <= '{u_lane.u_mult_k1.x_q, u_lane.u_mult_k2.x_q, u_lane.u_mult_k3.x_q};
        sum_late <= '{u_lane.u_mult_k1.sum_q, u_lane.u_mult_k2.sum_q, u_lane.u_mult_k3.sum_q};
        low_late <= '{u_released.u_mult_rr.part_low, u_released.u_mult_ii.part_low,
                      u_released.u_mult_ri.part_low, u_released.u_mult_ir.part_low};
        high_late <= '{u_released.u_mult_rr.part_high, u_released.u_mult_ii.part_high,
                       u_released.u_mult_ri.part_high, u_released.u_mult_ir.part_high};
    end

    // Form both product sets and the identity from the late operands
    logic signed [39:0] base_re;
    logic signed [39:0] base_im;
    logic signed [32:0] k1, k2, k3;
    logic signed [24:0] low [4];
    logic signed [23:0] high [4];
    logic               identity_holds;

    assign base_re = u_lane.first_pipe[2] ? 40'sd0 : acc_re;
    assign base_im = u_lane.first_pipe[2] ? 40'sd0 : acc_im;

    dpd_mac_lane_identity u_identity (
        .a(a2), .b(b2), .c(c2), .d(d2), .base_re(base_re), .base_im(base_im),
        .k1(k1), .k2(k2), .k3(k3),
        .low_rr(low[0]), .low_ii(low[1]), .low_ri(low[2]), .low_ir(low[3]),
        .high_rr(high[0]), .high_ii(high[1]), .high_ri(high[2]), .high_ir(high[3]),
        .equal(identity_holds),
        .lemma_presum(), .lemma_bytes(), .lemma_k1(), .lemma_k2(), .lemma_k3(),
        .lemma_low_rr(), .lemma_low_ii(), .lemma_low_ri(), .lemma_low_ir(),
        .lemma_high_rr(), .lemma_high_ii(), .lemma_high_ri(), .lemma_high_ir(),
        .lemma_rr(), .lemma_ii(), .lemma_ri(), .lemma_ir()
    );

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end

        // Pair each cut product with the identity's product of equal operands
        // The lane's stage registers hold between loads, so its products are paired only
        // when the valid flag is set. The released byte parts follow the operand
        // registers in every cycle.
        if (copied[1] && u_lane.valid_pipe[2]) begin
            if (x_late[0] == c2 && sum_late[0] == presum(a2, b2, 1'b0)) assume (u_lane.k1 == k1);
            if (x_late[1] == a2 && sum_late[1] == presum(d2, c2, 1'b1)) assume (u_lane.k2 == k2);
            if (x_late[2] == b2 && sum_late[2] == presum(c2, d2, 1'b0)) assume (u_lane.k3 == k3);
        end
        if (copied[1] && released_2 == operands_2) begin
            for (int index = 0; index < 4; index++) begin
                assume (low_late[index] == low[index] && high_late[index] == high[index]);
            end
        end

        // Take the identity, which its own proof shows for every operand and base
        assume (identity_holds);

        if (defined) begin
            assert (acc_re == released_re);
            assert (acc_im == released_im);
        end

        cover (defined && u_released.valid_pipe[2] && !u_released.first_pipe[2]);
    end

endmodule
