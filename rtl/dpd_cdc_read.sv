// Read channel from fabric to core and back

module dpd_cdc_read (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        fabric_active,
    input  logic        fabric_settled,
    input  logic        fabric_armed,
    input  logic        issue,
    input  logic [1:0]  issue_sel,
    input  logic [4:0]  issue_index,
    output logic        done,
    output logic [47:0] response,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_settled,
    input  logic        core_armed,
    input  logic [31:0] windows_count,
    input  logic [31:0] drops_count,
    input  logic [31:0] err_power,
    output logic [4:0]  tap_rd_index,
    input  logic [47:0] tap_rd_data
);

    localparam logic [1:0] SEL_WINDOWS = 2'd0;
    localparam logic [1:0] SEL_DROPS = 2'd1;

    logic        req_q;
    logic        ack_sync;
    logic        busy_q;
    logic [6:0]  hold_word_read;
    logic        req_sync;
    logic        ack_q;
    logic        request;
    logic        tap_request;
    logic        answer;
    logic [1:0]  tap_wait_q;
    logic [4:0]  tap_index_q;
    logic [31:0] count_word;
    logic [47:0] hold_word_resp;

    // Fabric side

    dpd_sync #(
        .STAGES(3)
    ) u_sync_read_ack (
        .clk(hclk),
        .rst_n(hresetn),
        .d(ack_q),
        .q(ack_sync)
    );

    // Copy the acknowledge on leaving reset, toggle once per read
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

    always_ff @(posedge hclk) begin
        if (issue) begin
            hold_word_read <= {issue_sel, issue_index};
        end
    end

    assign done = busy_q & fabric_armed & ack_sync == req_q;
    assign response = hold_word_resp;

    // Core side

    dpd_sync #(
        .STAGES(3)
    ) u_sync_read_req (
        .clk(clk),
        .rst_n(rst_n),
        .d(req_q),
        .q(req_sync)
    );

    // Serve a count at once, a tap after the two-cycle readback
    assign request = core_armed & req_sync != ack_q & tap_wait_q == 2'b00;
    assign tap_request = request & hold_word_read[6:5] == 2'd3;
    assign answer = (request & !tap_request) | (core_armed & tap_wait_q[1]);

    always_comb begin
        case (hold_word_read[6:5])
            SEL_WINDOWS: count_word = windows_count;
            SEL_DROPS: count_word = drops_count;
            default: count_word = err_power;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_q <= 1'b0;
            tap_wait_q <= 2'b00;
            tap_index_q <= 5'd0;
        end else begin
            if (core_settled && (!core_armed || answer)) begin
                ack_q <= req_sync;
            end
            if (!core_armed) begin
                tap_wait_q <= 2'b00;
            end else begin
                tap_wait_q <= {tap_wait_q[0], tap_request};
            end
            if (tap_request) begin
                tap_index_q <= hold_word_read[4:0];
            end
        end
    end

    // Hold the response until the next answer
    always_ff @(posedge clk) begin
        if (answer) begin
            hold_word_resp <= tap_wait_q[1] ? tap_rd_data : {16'd0, count_word};
        end
    end

    assign tap_rd_index = tap_index_q;

endmodule
