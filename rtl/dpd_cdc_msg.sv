// Message channel from fabric to core

module dpd_cdc_msg (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        fabric_active,
    input  logic        fabric_settled,
    input  logic        fabric_armed,
    input  logic        issue,
    input  logic [3:0]  issue_mu_shift,
    input  logic [19:0] issue_floor,
    input  logic [2:0]  issue_cmd,
    input  logic        issue_hold,
    output logic        busy,
    output logic        done,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_settled,
    input  logic        core_armed,
    output logic [3:0]  cfg_mu_shift,
    output logic [19:0] cfg_floor,
    output logic        cfg_hold,
    output logic        cmd_start,
    output logic        cmd_stop,
    output logic        cmd_tap_init
);

    logic        req_q;
    logic        ack_sync;
    logic        busy_q;
    logic [27:0] hold_word_msg;
    logic        req_sync;
    logic        ack_q;
    logic        take;
    logic [3:0]  mu_shift_q;
    logic [19:0] floor_q;
    logic        hold_q;
    logic        tap_init_q;
    logic        stop_wait_q;
    logic        stop_q;
    logic [1:0]  start_wait_q;
    logic        start_q;

    // Fabric side

    dpd_sync #(
        .STAGES(3)
    ) u_sync_msg_ack (
        .clk(hclk),
        .rst_n(hresetn),
        .d(ack_q),
        .q(ack_sync)
    );

    // Copy the acknowledge on leaving reset, toggle once per message
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            req_q <= 1'b0;
            busy_q <= 1'b0;
        end else begin
            if (fabric_settled && !fabric_active) begin
                req_q <= ack_sync;
            end else if (issue) begin
                req_q <= !req_q;
            end
            if (issue) begin
                busy_q <= 1'b1;
            end else if (!fabric_armed || ack_sync == req_q) begin
                busy_q <= 1'b0;
            end
        end
    end

    // Hold the word until the next message
    always_ff @(posedge hclk) begin
        if (issue) begin
            hold_word_msg <= {issue_hold, issue_cmd, issue_floor, issue_mu_shift};
        end
    end

    assign busy = busy_q;
    assign done = busy_q & fabric_armed & ack_sync == req_q;

    // Core side

    dpd_sync #(
        .STAGES(3)
    ) u_sync_msg_req (
        .clk(clk),
        .rst_n(rst_n),
        .d(req_q),
        .q(req_sync)
    );

    // Follow the request toggle, acting on a change only while armed
    assign take = core_armed & req_sync != ack_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_q <= 1'b0;
        end else if (core_settled) begin
            ack_q <= req_sync;
        end
    end

    // Load the configuration and space the commands a cycle apart
    // Commands written together reach the estimator as TAP_INIT, STOP, START.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mu_shift_q <= 4'd4;
            floor_q <= 20'h00400;
            hold_q <= 1'b0;
            tap_init_q <= 1'b0;
            stop_wait_q <= 1'b0;
            stop_q <= 1'b0;
            start_wait_q <= 2'b00;
            start_q <= 1'b0;
        end else begin
            if (take) begin
                mu_shift_q <= hold_word_msg[3:0];
                floor_q <= hold_word_msg[23:4];
                hold_q <= hold_word_msg[27];
            end
            tap_init_q <= take & hold_word_msg[26];
            stop_wait_q <= take & hold_word_msg[25];
            stop_q <= stop_wait_q;
            start_wait_q <= {start_wait_q[0], take & hold_word_msg[24]};
            start_q <= start_wait_q[1];
        end
    end

    assign cfg_hold = hold_q;
    assign cfg_mu_shift = mu_shift_q;
    assign cfg_floor = floor_q;
    assign cmd_tap_init = tap_init_q;
    assign cmd_stop = stop_q;
    assign cmd_start = start_q;

endmodule
