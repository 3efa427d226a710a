// Lane against the released lane

module dpd_mac_lane_unit_tb;

    localparam int CONFIGS = 3;
    localparam int RANDOM_CYCLES = 200000;
    localparam logic [15:0] CORNERS [6] = '{16'h8000, 16'h8001, 16'h7FFF, 16'hFFFF, 16'h0000, 16'h0001};

    logic               clk = 1'b0;
    logic               rst_n = 1'b0;
    logic               load = 1'b0;
    logic               first = 1'b0;
    logic [4:0]         group = '0;
    logic [5*6*32-1:0]  line_phi = '0;
    logic signed [15:0] tap_re = '0;
    logic signed [15:0] tap_im = '0;
    logic               square = 1'b0;
    logic signed [15:0] square_re = '0;
    logic signed [15:0] square_im = '0;

    logic signed [39:0] acc_re [CONFIGS];
    logic signed [39:0] acc_im [CONFIGS];
    logic signed [39:0] released_re [CONFIGS];
    logic signed [39:0] released_im [CONFIGS];

    int errors = 0;
    int compared = 0;
    int full_scale_loads = 0;
    int square_loads = 0;

    always #4.237 clk = ~clk;

    // One pair of lanes for each lane count, each at its last lane position
    for (genvar config_index = 0; config_index < CONFIGS; config_index++) begin : g_pair
        localparam int LANES = config_index + 1;

        dpd_mac_lane #(.LANES(LANES), .LANE(LANES - 1)) u_lane (
            .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .load(load), .first(first), .group(group),
            .line_phi(line_phi), .tap_re(tap_re), .tap_im(tap_im), .square(square),
            .square_re(square_re), .square_im(square_im),
            .acc_re(acc_re[config_index]), .acc_im(acc_im[config_index])
        );

        dpd_mac_lane_released #(.LANES(LANES), .LANE(LANES - 1)) u_released (
            .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .load(load), .first(first), .group(group),
            .line_phi(line_phi), .tap_re(tap_re), .tap_im(tap_im), .square(square),
            .square_re(square_re), .square_im(square_im),
            .acc_re(released_re[config_index]), .acc_im(released_im[config_index])
        );
    end

    // Compare the accumulators after every edge
    always @(posedge clk) begin
        #1;
        for (int index = 0; index < CONFIGS; index++) begin
            if (acc_re[index] !== released_re[index] || acc_im[index] !== released_im[index]) begin
                errors++;
                if (errors <= 10) begin
                    $display("FAIL at %0t: LANES=%0d acc %h %h, released %h %h", $time, index + 1,
                             acc_re[index], acc_im[index], released_re[index], released_im[index]);
                end
            end else if (!$isunknown({acc_re[index], acc_im[index]})) begin
                compared++;
            end
        end
    end

    // Draw an operand, full scale or near it half the time
    function automatic logic [15:0] operand();
        if ($urandom_range(1) == 0) begin
            return CORNERS[$urandom_range(5)];
        end
        return 16'($urandom);
    endfunction

    function automatic logic [5*6*32-1:0] random_line();
        logic [5*6*32-1:0] line;
        for (int field = 0; field < 5*6*2; field++) begin
            line[field*16 +: 16] = operand();
        end
        return line;
    endfunction

    // Load one product that starts a sum
    task automatic load_one(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c,
                            input logic [15:0] d);
        @(negedge clk);
        load = 1'b1;
        first = 1'b1;
        square = 1'b0;
        group = '0;
        for (int position = 0; position < 5*6; position++) begin
            line_phi[position*32 +: 32] = {b, a};
        end
        tap_re = c;
        tap_im = d;
        if (a == 16'h8000 || b == 16'h8000 || c == 16'h8000 || d == 16'h8000) begin
            full_scale_loads++;
        end
    endtask

    int seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $display("lane unit: seed %0d, lane counts 1 to %0d", seed, CONFIGS);

        // Reset
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // Every product of corner operands, one load each
        $display("lane unit: corner products");
        foreach (CORNERS[a]) foreach (CORNERS[b]) foreach (CORNERS[c]) foreach (CORNERS[d]) begin
            load_one(CORNERS[a], CORNERS[b], CORNERS[c], CORNERS[d]);
        end

        // Sums of full-scale products
        $display("lane unit: full-scale sums");
        for (int step = 0; step < 2000; step++) begin
            load_one(16'h8000, 16'h8000, 16'h8000, 16'h8000);
            first = (step % 500) == 0;
        end

        // Random slots with idle gaps, squares and resets
        $display("lane unit: %0d random cycles", RANDOM_CYCLES);
        for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
            @(negedge clk);
            if (cycle % 20000 == 10000) begin
                rst_n = 1'b0;
                repeat ($urandom_range(1, 3)) @(negedge clk);
                rst_n = 1'b1;
            end
            load = $urandom_range(99) < 65;
            first = $urandom_range(7) == 0;
            square = load && $urandom_range(9) == 0;
            group = 5'($urandom);
            if ($urandom_range(31) == 0) begin
                line_phi = random_line();
            end
            tap_re = operand();
            tap_im = operand();
            square_re = operand();
            square_im = operand();
            if (square) begin
                square_loads++;
            end
            if (load && (tap_re == 16'sh8000 || tap_im == 16'sh8000)) begin
                full_scale_loads++;
            end
            if (cycle % 50000 == 0) begin
                $display("lane unit: cycle %0d, %0d compares, %0d errors", cycle, compared, errors);
            end
        end

        @(negedge clk);
        load = 1'b0;
        repeat (6) @(negedge clk);

        $display("lane unit: %0d compares, %0d full-scale loads, %0d squares, %0d errors",
                 compared, full_scale_loads, square_loads, errors);
        if (errors != 0 || compared < 100000) begin
            $error("lane unit: the lane differs from the released lane");
            $display("LANE UNIT FAIL");
        end else begin
            $display("LANE UNIT PASS");
        end
        $finish;
    end

endmodule
