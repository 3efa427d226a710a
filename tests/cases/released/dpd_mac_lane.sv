// Released dpd_mac_lane, written by make released-units from commit aa22585

module dpd_mac_lane_released #(
    parameter int LANES = 2,
    parameter int LANE  = 0
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               load,
    input  logic               first,
    input  logic [4:0]         group,
    input  logic [5*6*32-1:0]  line_phi,
    input  logic signed [15:0] tap_re,
    input  logic signed [15:0] tap_im,
    input  logic               square,
    input  logic signed [15:0] square_re,
    input  logic signed [15:0] square_im,
    output logic signed [39:0] acc_re,
    output logic signed [39:0] acc_im
);

    localparam int GROUPS = 24 / LANES;

    // Term of tap l = group*LANES + LANE: order l/4 + 1 of the sample at position l%4 + 1
    logic [31:0] phi_pick;

    always_comb begin
        phi_pick = '0;
        for (int g = 0; g < GROUPS; g++) begin
            if (group == 5'(g)) begin
                phi_pick = line_phi[(((g*LANES + LANE) % 4 + 1)*6 + (g*LANES + LANE) / 4)*32 +: 32];
            end
        end
    end

    // Operand registers
    logic signed [15:0] phi_re_q;
    logic signed [15:0] phi_im_q;
    logic signed [15:0] tap_re_q;
    logic signed [15:0] tap_im_q;

    always_ff @(posedge clk) begin
        if (load) begin
            // Load q and swapped q, so that Im of the product is |q|^2
            if (square) begin
                phi_re_q <= square_re;
                phi_im_q <= square_im;
                tap_re_q <= square_im;
                tap_im_q <= square_re;
            end else begin
                phi_re_q <= phi_pick[15:0];
                phi_im_q <= phi_pick[31:16];
                tap_re_q <= tap_re;
                tap_im_q <= tap_im;
            end
        end
    end

    // Four two-stage multipliers
    logic signed [31:0] prod_rr;
    logic signed [31:0] prod_ii;
    logic signed [31:0] prod_ri;
    logic signed [31:0] prod_ir;

    dpd_mult_released u_mult_rr (.clk(clk), .a(phi_re_q), .b(tap_re_q), .product(prod_rr));
    dpd_mult_released u_mult_ii (.clk(clk), .a(phi_im_q), .b(tap_im_q), .product(prod_ii));
    dpd_mult_released u_mult_ri (.clk(clk), .a(phi_re_q), .b(tap_im_q), .product(prod_ri));
    dpd_mult_released u_mult_ir (.clk(clk), .a(phi_im_q), .b(tap_re_q), .product(prod_ir));

    // Valid and first flags follow the multiplier stages
    logic [2:0] valid_pipe;
    logic [2:0] first_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= '0;
            first_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[1:0], load};
            first_pipe <= {first_pipe[1:0], load && first};
        end
    end

    // Accumulate
    always_ff @(posedge clk) begin
        if (valid_pipe[2]) begin
            acc_re <= (first_pipe[2] ? 40'sd0 : acc_re) + 40'(prod_rr) - 40'(prod_ii);
            acc_im <= (first_pipe[2] ? 40'sd0 : acc_im) + 40'(prod_ri) + 40'(prod_ir);
        end
    end

endmodule
