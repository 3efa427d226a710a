// Released dpd_mult, written by make released-units from commit aa22585

module dpd_mult_released (
    input  logic               clk,
    input  logic signed [15:0] a,
    input  logic signed [15:0] b,
    output logic signed [31:0] product
);

    // Stage 1: products with the low and high bytes of b
    logic signed [24:0] part_low;
    logic signed [23:0] part_high;

    always_ff @(posedge clk) begin
        part_low <= a * $signed({1'b0, b[7:0]});
        part_high <= a * $signed(b[15:8]);
    end

    // Stage 2: align and add
    always_ff @(posedge clk) begin
        product <= 32'(part_low) + {part_high, 8'd0};
    end

endmodule
