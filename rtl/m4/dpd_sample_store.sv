// Sample store of one stream, two 1024-word banks

module dpd_sample_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clock_enable,
    input  logic        write_en,
    input  logic        write_win,
    input  logic [9:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        rd_win,
    input  logic        rd_en,
    input  logic [9:0]  rd_addr,
    output logic [31:0] rd_data
);

    logic [1:0]  bank_write;
    logic [1:0]  bank_read;
    logic [1:0]  bank_access;
    logic [1:0]  bank_read_q;
    logic [31:0] bank_data [2];
    logic [2:0]  read_valid_q;
    logic        read_bank_q [3];
    logic        output_clk;
    logic [31:0] rd_data_q;

    // Map window w to bank w
    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            bank_write[bank] = write_en && write_win == 1'(bank);
            bank_read[bank] = rd_en && rd_win == 1'(bank);
        end
    end

    assign bank_access = bank_write | bank_read;

    dpd_sram_bank u_bank_0 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clock_enable(clock_enable),
        .write_en(bank_write[0]),
        .write_addr(write_addr),
        .write_data(write_data),
        .read_en(bank_read[0]),
        .read_addr(rd_addr),
        .read_data(bank_data[0])
    );

    dpd_sram_bank u_bank_1 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clock_enable(clock_enable),
        .write_en(bank_write[1]),
        .write_addr(write_addr),
        .write_data(write_data),
        .read_en(bank_read[1]),
        .read_addr(rd_addr),
        .read_data(bank_data[1])
    );

    // Follow each read through the bank pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_q <= 3'b000;
            read_bank_q[0] <= 1'b0;
            read_bank_q[1] <= 1'b0;
            read_bank_q[2] <= 1'b0;
        end else begin
            read_valid_q <= {read_valid_q[1:0], rd_en};
            read_bank_q[0] <= rd_win;
            read_bank_q[1] <= read_bank_q[0];
            read_bank_q[2] <= read_bank_q[1];
        end
    end

    // Check the bank rules of the two-cycle read
    // A bank's output changes at every access, and the read registers below take
    // it two cycles after the access under a multicycle path. So no bank may be
    // accessed in the cycle after its read, and capture and the estimator never
    // share a bank in one cycle.
`ifndef SYNTHESIS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read_q <= 2'b00;
        end else begin
            bank_read_q <= bank_read;
            assert ((bank_write & bank_read) == 2'b00);
            assert ((bank_read_q & bank_access) == 2'b00)
                else $error("bank accessed in the cycle after its read");
        end
    end
`endif

    // Take the word two cycles after the access
    // The macro's clock to output is longer than a cycle at the slow corner, so
    // the bank output goes through the select straight into this register, which
    // captures on the second edge after the access.
    dpd_clkgate u_clkgate_output (
        .clk(clk),
        .enable(read_valid_q[2]),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_data_q <= 32'd0;
        end else begin
            rd_data_q <= bank_data[read_bank_q[2]];
        end
    end

    assign rd_data = rd_data_q;

endmodule
