// Crossing start-up and arming

module dpd_cdc_start #(
    parameter int SEND_DELAY = 0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic remote_active,
    output logic active,
    output logic settled,
    output logic armed
);

    localparam int COPY_CYCLE = 4;
    localparam int LAST_CYCLE = COPY_CYCLE + 2 + SEND_DELAY;

    logic [3:0] count_q;
    logic       active_q;
    logic       remote_active_sync;
    logic       remote_seen_q;
    logic       remote_armed_q;

    dpd_sync #(
        .STAGES(2)
    ) u_sync_remote_active (
        .clk(clk),
        .rst_n(rst_n),
        .d(remote_active),
        .q(remote_active_sync)
    );

    // Count the cycles since reset, then publish active
    // The toggle synchronizers hold valid copies from cycle COPY_CYCLE, when the
    // channels copy them, and active rises one cycle later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= 4'd0;
            active_q <= 1'b0;
        end else begin
            if (count_q != 4'(LAST_CYCLE)) begin
                count_q <= count_q + 4'd1;
            end
            if (count_q == 4'(COPY_CYCLE + 1)) begin
                active_q <= 1'b1;
            end
        end
    end

    // Arm after two cycles of seeing the other side active
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remote_seen_q <= 1'b0;
            remote_armed_q <= 1'b0;
        end else begin
            remote_seen_q <= remote_active_sync;
            remote_armed_q <= remote_active_sync & remote_seen_q;
        end
    end

    assign active = active_q;
    assign settled = count_q >= 4'(COPY_CYCLE);
    assign armed = remote_armed_q & remote_active_sync & count_q == 4'(LAST_CYCLE);

endmodule
