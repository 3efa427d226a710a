// Complex multiply-accumulate lane

module dpd_mac_lane #(
    parameter int LANES = 2,
    parameter int LANE  = 0
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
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

    // Gate each stage to the cycles that carry a product
    // The stages after the operand registers are gated by the valid flags. While a stage
    // is gated off its input holds the value it last took, so it never misses an update.
    logic operand_clk;
    logic sum_clk;
    logic product_clk;
    logic acc_clk;

    dpd_clkgate u_gate_operand (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    dpd_clkgate u_gate_sum (
        .clk         (clk),
        .enable      (valid_pipe[0]),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    dpd_clkgate u_gate_product (
        .clk         (clk),
        .enable      (valid_pipe[1]),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    dpd_clkgate u_gate_acc (
        .clk         (clk),
        .enable      (valid_pipe[2]),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
    );

    // Operand registers
    logic signed [15:0] phi_re_q;
    logic signed [15:0] phi_im_q;
    logic signed [15:0] tap_re_q;
    logic signed [15:0] tap_im_q;

    always_ff @(posedge operand_clk) begin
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

    // Three two-stage multipliers
    // For (a + jb)(c + jd) the products are k1 = c(a + b), k2 = a(d - c) and k3 = b(c + d),
    // so Re = k1 - k3 and Im = k1 + k2. The pre-adders sit in the first stage, behind the
    // operand registers, because the operand inputs have no time to spare.
    logic signed [32:0] k1;
    logic signed [32:0] k2;
    logic signed [32:0] k3;

    dpd_mult u_mult_k1 (
        .sum_clk     (sum_clk),
        .product_clk (product_clk),
        .x           (tap_re_q),
        .y           (phi_re_q),
        .z           (phi_im_q),
        .product     (k1)
    );

    dpd_mult #(
        .SUBTRACT (1'b1)
    ) u_mult_k2 (
        .sum_clk     (sum_clk),
        .product_clk (product_clk),
        .x           (phi_re_q),
        .y           (tap_im_q),
        .z           (tap_re_q),
        .product     (k2)
    );

    dpd_mult u_mult_k3 (
        .sum_clk     (sum_clk),
        .product_clk (product_clk),
        .x           (phi_im_q),
        .y           (tap_re_q),
        .z           (tap_im_q),
        .product     (k3)
    );

    // Accumulate
    always_ff @(posedge acc_clk) begin
        acc_re <= (first_pipe[2] ? 40'sd0 : acc_re) + 40'(k1) - 40'(k3);
        acc_im <= (first_pipe[2] ? 40'sd0 : acc_im) + 40'(k1) + 40'(k2);
    end

endmodule
