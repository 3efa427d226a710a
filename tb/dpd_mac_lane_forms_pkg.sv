// Product forms of the lane proof

package dpd_mac_lane_forms_pkg;

    // Three-product lane: pre-add, multiply, accumulate
    function automatic logic signed [16:0] presum(logic signed [15:0] y, logic signed [15:0] z, logic subtract);
        return subtract ? 17'(y) - 17'(z) : 17'(y) + 17'(z);
    endfunction

    function automatic logic signed [32:0] product_three(logic signed [15:0] x, logic signed [16:0] sum);
        return x * sum;
    endfunction

    function automatic logic signed [79:0] accumulate_three(logic signed [39:0] base, logic signed [39:0] k1,
                                                            logic signed [39:0] k2, logic signed [39:0] k3);
        logic signed [39:0] re;
        logic signed [39:0] im;
        re = base + k1 - k3;
        im = base + k1 + k2;
        return {im, re};
    endfunction

    // Four-product lane: byte parts, align, accumulate
    function automatic logic signed [24:0] part_low(logic signed [15:0] a, logic signed [15:0] b);
        return a * $signed({1'b0, b[7:0]});
    endfunction

    function automatic logic signed [23:0] part_high(logic signed [15:0] a, logic signed [15:0] b);
        return a * $signed(b[15:8]);
    endfunction

    function automatic logic signed [31:0] product_four(logic signed [24:0] low, logic signed [23:0] high);
        return 32'(low) + {high, 8'd0};
    endfunction

    function automatic logic signed [79:0] accumulate_four(logic signed [39:0] base, logic signed [39:0] rr,
                                                           logic signed [39:0] ii, logic signed [39:0] ri,
                                                           logic signed [39:0] ir);
        logic signed [39:0] re;
        logic signed [39:0] im;
        re = base + rr - ii;
        im = base + ri + ir;
        return {im, re};
    endfunction

    // Whole complex product of operands a + jb and c + jd onto a base
    function automatic logic signed [79:0] lane_three(logic signed [39:0] base, logic signed [15:0] a,
                                                      logic signed [15:0] b, logic signed [15:0] c,
                                                      logic signed [15:0] d);
        return accumulate_three(base, 40'(product_three(c, presum(a, b, 1'b0))),
                                40'(product_three(a, presum(d, c, 1'b1))),
                                40'(product_three(b, presum(c, d, 1'b0))));
    endfunction

    function automatic logic signed [79:0] lane_four(logic signed [39:0] base, logic signed [15:0] a,
                                                     logic signed [15:0] b, logic signed [15:0] c,
                                                     logic signed [15:0] d);
        return accumulate_four(base, 40'(product_four(part_low(a, c), part_high(a, c))),
                               40'(product_four(part_low(b, d), part_high(b, d))),
                               40'(product_four(part_low(a, d), part_high(a, d))),
                               40'(product_four(part_low(b, c), part_high(b, c))));
    endfunction

endpackage
