// Stream register slice

module dpd_stream_slice #(
    parameter int WIDTH = 49
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] s_data,
    input  logic             s_valid,
    output logic             s_ready,
    output logic [WIDTH-1:0] m_data,
    output logic             m_valid,
    input  logic             m_ready
);

    logic [WIDTH-1:0] skid_data;
    logic             skid_valid;
    logic             out_free;

    // Take from upstream only while the skid register is empty
    // s_ready is a register output, and m_ready reaches only the output register and the
    // skid flag, so the downstream ready never passes into the source's logic.
    assign s_ready = !skid_valid;
    assign out_free = !m_valid || m_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_data <= '0;
            m_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (out_free) begin
            m_data <= skid_valid ? skid_data : s_data;
            m_valid <= skid_valid || s_valid;
            skid_valid <= 1'b0;
        end else if (s_valid && !skid_valid) begin
            skid_valid <= 1'b1;
        end
    end

    // Park the upstream word while the skid register is empty
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_data <= '0;
        end else if (!skid_valid) begin
            skid_data <= s_data;
        end
    end

endmodule
