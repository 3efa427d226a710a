// Synchronizer with late resolution

module dpd_sync #(
    parameter int STAGES = 2,
    parameter bit RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic [STAGES-1:0] stage_q;
    logic              seen_q;
    string             late_at;
    bit                looked;
    bit                steered;
    bit                always_late;

    function automatic bit path_has(input string path, input string part);
        for (int i = 0; i + part.len() <= path.len(); i++) begin
            if (path.substr(i, i + part.len() - 1) == part) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Draw late or on time for a fresh change
    // With +late_at=PART every change at a synchronizer whose instance path contains
    // PART resolves late, and every change at any other one on time. The plusarg is
    // read here, and the flags have no initializer, because an initial block or an
    // initializer would move the random draws of the default mode.
    function automatic bit resolve_late();
        string path;
        if (!looked) begin
            looked = 1'b1;
            if ($value$plusargs("late_at=%s", late_at)) begin
                path = $sformatf("%m");

                // Drop the function name from the path
                for (int i = path.len() - 1; i > 0; i--) begin
                    if (path[i] == ".") begin
                        path = path.substr(0, i - 1);
                        break;
                    end
                end

                steered = 1'b1;
                always_late = path_has(path, late_at);
                if (always_late) begin
                    $display("late synchronizer: %s", path);
                end
            end
        end
        return steered ? always_late : 1'($urandom_range(1));
    endfunction

    // Let a fresh change at the first stage resolve one cycle late
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_q <= {STAGES{RESET_VALUE}};
            seen_q <= RESET_VALUE;
        end else begin
            seen_q <= d;
            stage_q <= {stage_q[STAGES-2:0], (d != seen_q && resolve_late()) ? stage_q[0] : d};
        end
    end

    assign q = stage_q[STAGES-1];

endmodule
