// Product identity of the lane

module dpd_mac_lane_identity
    import dpd_mac_lane_forms_pkg::*;
(
    input  logic signed [15:0] a,
    input  logic signed [15:0] b,
    input  logic signed [15:0] c,
    input  logic signed [15:0] d,
    input  logic signed [39:0] base_re,
    input  logic signed [39:0] base_im,
    output logic signed [32:0] k1,
    output logic signed [32:0] k2,
    output logic signed [32:0] k3,
    output logic signed [24:0] low_rr,
    output logic signed [24:0] low_ii,
    output logic signed [24:0] low_ri,
    output logic signed [24:0] low_ir,
    output logic signed [23:0] high_rr,
    output logic signed [23:0] high_ii,
    output logic signed [23:0] high_ri,
    output logic signed [23:0] high_ir,
    output logic               equal,
    output logic               lemma_presum, lemma_bytes, lemma_k1, lemma_k2, lemma_k3,
    output logic               lemma_low_rr, lemma_low_ii, lemma_low_ri, lemma_low_ir,
    output logic               lemma_high_rr, lemma_high_ii, lemma_high_ri, lemma_high_ir,
    output logic               lemma_rr, lemma_ii, lemma_ri, lemma_ir
);

    localparam logic signed [39:0] BYTE = 40'sd256;

    // Products of the lane, operands a + jb and c + jd
    assign k1 = product_three(c, presum(a, b, 1'b0));
    assign k2 = product_three(a, presum(d, c, 1'b1));
    assign k3 = product_three(b, presum(c, d, 1'b0));

    // Byte parts of the released lane
    assign low_rr = part_low(a, c);
    assign low_ii = part_low(b, d);
    assign low_ri = part_low(a, d);
    assign low_ir = part_low(b, c);
    assign high_rr = part_high(a, c);
    assign high_ii = part_high(b, d);
    assign high_ri = part_high(a, d);
    assign high_ir = part_high(b, c);

    // Operands, bytes, pre-sums and products at the accumulator width
    // Each value passes a cut point of its own, so that the last query can take them as
    // separate free values.
    logic signed [39:0] wide_a, wide_b, wide_c, wide_d;
    logic signed [39:0] c_low, c_high, d_low, d_high;
    logic signed [39:0] s1, s2, s3;
    logic signed [39:0] k1_wide, k2_wide, k3_wide;
    logic signed [39:0] low_rr_wide, low_ii_wide, low_ri_wide, low_ir_wide;
    logic signed [39:0] high_rr_wide, high_ii_wide, high_ri_wide, high_ir_wide;
    logic signed [39:0] rr, ii, ri, ir;

    dpd_proof_cut u_cut_wide_a       (.source(40'(a)), .value(wide_a));
    dpd_proof_cut u_cut_wide_b       (.source(40'(b)), .value(wide_b));
    dpd_proof_cut u_cut_wide_c       (.source(40'(c)), .value(wide_c));
    dpd_proof_cut u_cut_wide_d       (.source(40'(d)), .value(wide_d));
    dpd_proof_cut u_cut_c_low        (.source(40'($signed({1'b0, c[7:0]}))), .value(c_low));
    dpd_proof_cut u_cut_c_high       (.source(40'($signed(c[15:8]))), .value(c_high));
    dpd_proof_cut u_cut_d_low        (.source(40'($signed({1'b0, d[7:0]}))), .value(d_low));
    dpd_proof_cut u_cut_d_high       (.source(40'($signed(d[15:8]))), .value(d_high));
    dpd_proof_cut u_cut_s1           (.source(40'(presum(a, b, 1'b0))), .value(s1));
    dpd_proof_cut u_cut_s2           (.source(40'(presum(d, c, 1'b1))), .value(s2));
    dpd_proof_cut u_cut_s3           (.source(40'(presum(c, d, 1'b0))), .value(s3));
    dpd_proof_cut u_cut_k1_wide      (.source(40'(k1)), .value(k1_wide));
    dpd_proof_cut u_cut_k2_wide      (.source(40'(k2)), .value(k2_wide));
    dpd_proof_cut u_cut_k3_wide      (.source(40'(k3)), .value(k3_wide));
    dpd_proof_cut u_cut_low_rr_wide  (.source(40'(low_rr)), .value(low_rr_wide));
    dpd_proof_cut u_cut_low_ii_wide  (.source(40'(low_ii)), .value(low_ii_wide));
    dpd_proof_cut u_cut_low_ri_wide  (.source(40'(low_ri)), .value(low_ri_wide));
    dpd_proof_cut u_cut_low_ir_wide  (.source(40'(low_ir)), .value(low_ir_wide));
    dpd_proof_cut u_cut_high_rr_wide (.source(40'(high_rr)), .value(high_rr_wide));
    dpd_proof_cut u_cut_high_ii_wide (.source(40'(high_ii)), .value(high_ii_wide));
    dpd_proof_cut u_cut_high_ri_wide (.source(40'(high_ri)), .value(high_ri_wide));
    dpd_proof_cut u_cut_high_ir_wide (.source(40'(high_ir)), .value(high_ir_wide));
    dpd_proof_cut u_cut_rr           (.source(40'(product_four(low_rr, high_rr))), .value(rr));
    dpd_proof_cut u_cut_ii           (.source(40'(product_four(low_ii, high_ii))), .value(ii));
    dpd_proof_cut u_cut_ri           (.source(40'(product_four(low_ri, high_ri))), .value(ri));
    dpd_proof_cut u_cut_ir           (.source(40'(product_four(low_ir, high_ir))), .value(ir));

    // Accumulator sums of both lanes from the same base
    logic signed [39:0] three_re, three_im, four_re, four_im;

    assign three_re = base_re + k1_wide - k3_wide;
    assign three_im = base_im + k1_wide + k2_wide;
    assign four_re = base_re + rr - ii;
    assign four_im = base_im + ri + ir;
    assign equal = three_re == four_re && three_im == four_im;

    // Lemmas, each proved on its own
    assign lemma_presum = s1 == wide_a + wide_b && s2 == wide_d - wide_c && s3 == wide_c + wide_d;
    assign lemma_bytes = wide_c == c_low + BYTE * c_high && wide_d == d_low + BYTE * d_high;

    assign lemma_k1 = k1_wide == wide_c * s1;
    assign lemma_k2 = k2_wide == wide_a * s2;
    assign lemma_k3 = k3_wide == wide_b * s3;

    assign lemma_low_rr = low_rr_wide == wide_a * c_low;
    assign lemma_low_ii = low_ii_wide == wide_b * d_low;
    assign lemma_low_ri = low_ri_wide == wide_a * d_low;
    assign lemma_low_ir = low_ir_wide == wide_b * c_low;
    assign lemma_high_rr = high_rr_wide == wide_a * c_high;
    assign lemma_high_ii = high_ii_wide == wide_b * d_high;
    assign lemma_high_ri = high_ri_wide == wide_a * d_high;
    assign lemma_high_ir = high_ir_wide == wide_b * c_high;

    assign lemma_rr = rr == low_rr_wide + BYTE * high_rr_wide;
    assign lemma_ii = ii == low_ii_wide + BYTE * high_ii_wide;
    assign lemma_ri = ri == low_ri_wide + BYTE * high_ri_wide;
    assign lemma_ir = ir == low_ir_wide + BYTE * high_ir_wide;

endmodule
