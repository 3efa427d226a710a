// Core status toward the fabric

module dpd_cdc_status (
    input  logic clk,
    input  logic rst_n,
    input  logic running,
    input  logic stopped,
    input  logic hclk,
    input  logic hresetn,
    output logic running_seen,
    output logic stopped_seen
);

    logic up_q;
    logic running_q;
    logic up_sync;
    logic running_sync;

    // Code the state so that START and the end of a run change one bit
    // Synchronizing RUNNING and STOPPED directly could show both or neither for
    // a cycle, because their synchronizers may resolve a common edge apart.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            up_q <= 1'b0;
            running_q <= 1'b0;
        end else begin
            up_q <= running | stopped;
            running_q <= running;
        end
    end

    dpd_sync #(
        .STAGES(2)
    ) u_sync_status_up (
        .clk(hclk),
        .rst_n(hresetn),
        .d(up_q),
        .q(up_sync)
    );

    dpd_sync #(
        .STAGES(2)
    ) u_sync_status_running (
        .clk(hclk),
        .rst_n(hresetn),
        .d(running_q),
        .q(running_sync)
    );

    assign running_seen = running_sync;
    assign stopped_seen = up_sync & !running_sync;

endmodule
