// Clock gate model of the proofs beside the kit's cell

`timescale 1ns/10ps

module dpd_proof_clock_gate_tb;

    localparam int STEPS = 4;
    localparam int PATTERNS = 8 ** STEPS;

    logic gate = 1'b0;
    logic test = 1'b0;
    logic clock = 1'b0;
    logic kit_gclk;
    logic model_gclk;

    int compares = 0;
    int errors = 0;

    sg13g2_slgcp_1 u_kit (.GATE(gate), .SCE(test), .CLK(clock), .GCLK(kit_gclk));

    dpd_proof_clock_gate_model u_model (.GATE(gate), .SCE(test), .CLK(clock), .GCLK(model_gclk));

    // Compare both outputs one time unit after a change
    task automatic compare(int state, int pattern, int step);
        #1;
        compares++;
        if (kit_gclk !== model_gclk || $isunknown(kit_gclk)) begin
            errors++;
            if (errors <= 10) begin
                $display("FAIL latch %0d, pattern %0d, step %0d (GATE %b SCE %b CLK %b): kit %b, model %b",
                         state, pattern, step, gate, test, clock, kit_gclk, model_gclk);
            end
        end
    endtask

    // Run every sequence of input vectors from both latch states
    // The enable pins change a time unit before the clock in every step, so that no
    // clock edge meets an enable change, as the cell's setup and hold checks require.
    initial begin
        for (int state = 0; state < 2; state++) begin
            $display("clock gate model: %0d patterns of %0d steps from latch state %0d", PATTERNS, STEPS, state);
            for (int pattern = 0; pattern < PATTERNS; pattern++) begin
                clock = 1'b0;
                test = 1'b0;
                gate = state[0];
                compare(state, pattern, -1);
                for (int step = 0; step < STEPS; step++) begin
                    int inputs;
                    inputs = (pattern >> (3 * step)) & 7;
                    gate = inputs[0];
                    test = inputs[1];
                    compare(state, pattern, step);
                    clock = inputs[2];
                    compare(state, pattern, step);
                end
            end
        end

        $display("clock gate model: %0d compares, %0d differences", compares, errors);
        if (errors == 0 && compares == 2 * PATTERNS * (2 * STEPS + 1)) begin
            $display("CLOCK GATE MODEL PASS");
        end else begin
            $display("CLOCK GATE MODEL FAIL");
            $fatal(1);
        end
        $finish;
    end

endmodule
