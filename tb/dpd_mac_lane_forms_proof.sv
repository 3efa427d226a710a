// Product identity of the lane, one step at a time

module dpd_mac_lane_forms_proof #(
    parameter int STEP = 1
) (
    input  logic signed [15:0] a,
    input  logic signed [15:0] b,
    input  logic signed [16:0] sum,
    input  logic signed [24:0] low,
    input  logic signed [23:0] high,
    input  logic signed [39:0] base,
    input  logic signed [39:0] wide_a, wide_b, wide_c, wide_d,
    input  logic signed [39:0] c_low, c_high, d_low, d_high,
    input  logic signed [39:0] s1, s2, s3, k1, k2, k3,
    input  logic signed [39:0] low_rr, low_ii, low_ri, low_ir,
    input  logic signed [39:0] high_rr, high_ii, high_ri, high_ir,
    input  logic signed [39:0] rr, ii, ri, ir
);

    import dpd_mac_lane_forms_pkg::*;

    localparam logic signed [39:0] BYTE = 40'sd256;
    localparam logic signed [23:0] HIGH_LIMIT = 24'sd4194304;

    logic high_in_range;

    assign high_in_range = high >= -HIGH_LIMIT && high <= HIGH_LIMIT;

    always_comb begin
        case (STEP)
            // Three-product form: the 33-bit product and the pre-sum do not wrap
            1: assert (40'(product_three(a, sum)) == 40'(a) * 40'(sum));
            2: assert (40'(presum(a, b, 1'b0)) == 40'(a) + 40'(b) && 40'(presum(a, b, 1'b1)) == 40'(a) - 40'(b));

            // Four-product form: byte parts, the range of the high part, the aligned sum
            3: assert (40'(part_low(a, b)) == 40'(a) * 40'($signed({1'b0, b[7:0]})));
            4: assert (40'(part_high(a, b)) == 40'(a) * 40'($signed(b[15:8])));
            5: assert (part_high(a, b) >= -HIGH_LIMIT && part_high(a, b) <= HIGH_LIMIT);
            6: if (high_in_range) assert (40'(product_four(low, high)) == 40'(low) + BYTE * 40'(high));

            // Operand as its two bytes
            7: assert (40'(b) == 40'($signed({1'b0, b[7:0]})) + BYTE * 40'($signed(b[15:8])));

            // Both sums from the steps above, as polynomials of the operands
            8: begin
                assume (s1 == wide_a + wide_b && s2 == wide_d - wide_c && s3 == wide_c + wide_d);
                assume (k1 == wide_c * s1 && k2 == wide_a * s2 && k3 == wide_b * s3);
                assume (low_rr == wide_a * c_low && high_rr == wide_a * c_high);
                assume (low_ii == wide_b * d_low && high_ii == wide_b * d_high);
                assume (low_ri == wide_a * d_low && high_ri == wide_a * d_high);
                assume (low_ir == wide_b * c_low && high_ir == wide_b * c_high);
                assume (rr == low_rr + BYTE * high_rr && ii == low_ii + BYTE * high_ii);
                assume (ri == low_ri + BYTE * high_ri && ir == low_ir + BYTE * high_ir);
                assume (wide_c == c_low + BYTE * c_high && wide_d == d_low + BYTE * d_high);
                assert (accumulate_three(base, k1, k2, k3) == accumulate_four(base, rr, ii, ri, ir));
            end
            default: assert (1'b0);
        endcase
    end

endmodule
