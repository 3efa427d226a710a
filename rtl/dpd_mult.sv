// Two-stage signed multiplier with pre-adder

module dpd_mult #(
    parameter bit SUBTRACT = 1'b0
) (
    input  logic               sum_clk,
    input  logic               product_clk,
    input  logic signed [15:0] x,
    input  logic signed [15:0] y,
    input  logic signed [15:0] z,
    output logic signed [32:0] product
);

    // Stage 1: pre-add
    logic signed [15:0] x_q;
    logic signed [16:0] sum_q;

    always_ff @(posedge sum_clk) begin
        x_q <= x;
        sum_q <= SUBTRACT ? 17'(y) - 17'(z) : 17'(y) + 17'(z);
    end

    // Stage 2: multiply
    always_ff @(posedge product_clk) begin
        product <= x_q * sum_q;
    end

endmodule
