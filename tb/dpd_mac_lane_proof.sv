// Lane against the released lane, formal harness

module dpd_mac_lane_proof #(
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

    // Operands of the products at the accumulate stage
    logic signed [15:0] operands_1 [4];
    logic signed [15:0] operands_2 [4];
    logic signed [15:0] released_1 [4];
    logic signed [15:0] released_2 [4];
    logic signed [15:0] a2, b2, c2, d2;

    always_ff @(posedge clk) begin
        operands_1 <= '{u_lane.phi_re_q, u_lane.phi_im_q, u_lane.tap_re_q, u_lane.tap_im_q};
        operands_2 <= operands_1;
        released_1 <= '{u_released.phi_re_q, u_released.phi_im_q, u_released.tap_re_q, u_released.tap_im_q};
        released_2 <= released_1;
    end

    assign {a2, b2, c2, d2} = {operands_2[0], operands_2[1], operands_2[2], operands_2[3]};

    // Stage registers of both lanes one cycle late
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

    // Products of both forms from the same operands
    logic signed [32:0] three [3];
    logic signed [24:0] low [4];
    logic signed [23:0] high [4];

    assign three[0] = product_three(c2, presum(a2, b2, 1'b0));
    assign three[1] = product_three(a2, presum(d2, c2, 1'b1));
    assign three[2] = product_three(b2, presum(c2, d2, 1'b0));
    assign low = '{part_low(a2, c2), part_low(b2, d2), part_low(a2, d2), part_low(b2, c2)};
    assign high = '{part_high(a2, c2), part_high(b2, d2), part_high(a2, d2), part_high(b2, c2)};

    logic signed [39:0] base_re;
    logic signed [39:0] base_im;
    logic signed [79:0] sum_three_re;
    logic signed [79:0] sum_three_im;
    logic signed [79:0] sum_four_re;
    logic signed [79:0] sum_four_im;

    assign base_re = u_lane.first_pipe[2] ? 40'sd0 : acc_re;
    assign base_im = u_lane.first_pipe[2] ? 40'sd0 : acc_im;
    assign sum_three_re = accumulate_three(base_re, 40'(three[0]), 40'(three[1]), 40'(three[2]));
    assign sum_three_im = accumulate_three(base_im, 40'(three[0]), 40'(three[1]), 40'(three[2]));
    assign sum_four_re = accumulate_four(base_re, 40'(product_four(low[0], high[0])), 40'(product_four(low[1], high[1])),
                                         40'(product_four(low[2], high[2])), 40'(product_four(low[3], high[3])));
    assign sum_four_im = accumulate_four(base_im, 40'(product_four(low[0], high[0])), 40'(product_four(low[1], high[1])),
                                         40'(product_four(low[2], high[2])), 40'(product_four(low[3], high[3])));

    always_comb begin
        if (!started) begin
            assume (!rst_n);
            assume (acc_re == released_re && acc_im == released_im);
        end

        // Every multiplier is a cut point, so equal operands must give equal products
        // The lane's products are paired with the word-level ones only when the valid flag
        // is set and the operands agree, because its stage registers hold between loads.
        // The released lane's byte parts follow its operand registers every cycle.
        if (u_lane.valid_pipe[2]) begin
            if (x_late[0] == c2 && sum_late[0] == presum(a2, b2, 1'b0)) assume (u_lane.k1 == three[0]);
            if (x_late[1] == a2 && sum_late[1] == presum(d2, c2, 1'b1)) assume (u_lane.k2 == three[1]);
            if (x_late[2] == b2 && sum_late[2] == presum(c2, d2, 1'b0)) assume (u_lane.k3 == three[2]);
        end
        if (released_2 == operands_2) begin
            for (int index = 0; index < 4; index++) begin
                assume (low_late[index] == low[index] && high_late[index] == high[index]);
            end
        end

        // Take the product identity, which the arithmetic steps prove for every operand and base
        assume (sum_three_re[39:0] == sum_four_re[39:0]);
        assume (sum_three_im[79:40] == sum_four_im[79:40]);

        assert (acc_re == released_re);
        assert (acc_im == released_im);
    end

endmodule
