// Synchronizer with late resolution

module dpd_sync #(
    parameter int STAGES = 2,
    parameter bit RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic [STAGES-1:0] stage_q;
    logic              seen_q;

    // Let a fresh change at the first stage resolve one cycle late at random
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_q <= {STAGES{RESET_VALUE}};
            seen_q <= RESET_VALUE;
        end else begin
            seen_q <= d;
            stage_q <= {stage_q[STAGES-2:0], (d != seen_q && $urandom_range(1)) ? stage_q[0] : d};
        end
    end

    assign q = stage_q[STAGES-1];

endmodule
