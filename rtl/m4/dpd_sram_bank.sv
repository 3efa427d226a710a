// Sample store bank, 1024 words

module dpd_sram_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clock_enable,
    input  logic        write_en,
    input  logic [9:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        read_en,
    input  logic [9:0]  read_addr,
    output logic [31:0] read_data
);

    logic        access_clk;
    logic        mem_en_q;
    logic        mem_write_q;
    logic        mem_read_q;
    logic [9:0]  addr_q;
    logic [31:0] din_q;

    // Gate the address and data registers while the stores idle
    dpd_clkgate u_clkgate_access (
        .clk(clk),
        .enable(clock_enable),
        .test_enable(scan_en),
        .gated_clk(access_clk)
    );

    // Register the access controls
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_en_q <= 1'b0;
            mem_write_q <= 1'b0;
            mem_read_q <= 1'b0;
        end else begin
            mem_en_q <= write_en | read_en;
            mem_write_q <= write_en;
            mem_read_q <= read_en;
        end
    end

    // Register address and data, holding them between accesses
    always_ff @(posedge access_clk) begin
        if (write_en | read_en) begin
            addr_q <= write_en ? write_addr : read_addr;
        end
        if (write_en) begin
            din_q <= write_data;
        end
    end

    // Tie the mask, delay and test port to normal operation
    RM_IHPSG13_1P_1024x32_c2_bm_bist u_sram (
        .A_CLK(clk),
        .A_MEN(mem_en_q),
        .A_WEN(mem_write_q),
        .A_REN(mem_read_q),
        .A_ADDR(addr_q),
        .A_DIN(din_q),
        .A_DLY(1'b1),
        .A_DOUT(read_data),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(10'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0)
    );

endmodule
