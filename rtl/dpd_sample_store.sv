// Sample store of one stream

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

    logic [1:0]  write_bank;
    logic [1:0]  read_bank;
    logic [3:0]  bank_write;
    logic [3:0]  bank_read;
    logic [31:0] bank_data [4];
    logic [2:0]  read_valid_q;
    logic [1:0]  read_bank_q [3];
    logic        output_clk;
    logic [31:0] rd_data_q;

    // Map window w to banks 2w and 2w+1, low half first
    assign write_bank = {write_win, write_addr[9]};
    assign read_bank = {rd_win, rd_addr[9]};

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_write[bank] = write_en && write_bank == 2'(bank);
            bank_read[bank] = rd_en && read_bank == 2'(bank);
        end
    end

    dpd_sram_bank u_bank_0 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clock_enable(clock_enable),
        .write_en(bank_write[0]),
        .write_addr(write_addr[8:0]),
        .write_data(write_data),
        .read_en(bank_read[0]),
        .read_addr(rd_addr[8:0]),
        .read_data(bank_data[0])
    );

    dpd_sram_bank u_bank_1 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clock_enable(clock_enable),
        .write_en(bank_write[1]),
        .write_addr(write_addr[8:0]),
        .write_data(write_data),
        .read_en(bank_read[1]),
        .read_addr(rd_addr[8:0]),
        .read_data(bank_data[1])
    );

    dpd_sram_bank u_bank_2 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clock_enable(clock_enable),
        .write_en(bank_write[2]),
        .write_addr(write_addr[8:0]),
        .write_data(write_data),
        .read_en(bank_read[2]),
        .read_addr(rd_addr[8:0]),
        .read_data(bank_data[2])
    );

    dpd_sram_bank u_bank_3 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clock_enable(clock_enable),
        .write_en(bank_write[3]),
        .write_addr(write_addr[8:0]),
        .write_data(write_data),
        .read_en(bank_read[3]),
        .read_addr(rd_addr[8:0]),
        .read_data(bank_data[3])
    );

    // Follow each read through the bank pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_q <= 3'b000;
            read_bank_q[0] <= 2'd0;
            read_bank_q[1] <= 2'd0;
            read_bank_q[2] <= 2'd0;
        end else begin
            // Check that capture and estimator use different banks
            assert ((bank_write & bank_read) == 4'b0000);
            read_valid_q <= {read_valid_q[1:0], rd_en};
            read_bank_q[0] <= read_bank;
            read_bank_q[1] <= read_bank_q[0];
            read_bank_q[2] <= read_bank_q[1];
        end
    end

    // Select the bank and register the word for the estimator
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
