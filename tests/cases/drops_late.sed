# Late drop count stand-in

# Count dropped pairs in dpd_capture.sv for two more cycles after capture is disabled
/^ *\/\/ Keep the store clocks running while a window is in use$/i\
    logic [1:0] enable_late_q;\
\
    always_ff @(posedge clk) begin\
        enable_late_q <= {enable_late_q[0], capture_enable};\
    end\

s/drop_q <= pair && capture_enable && !filling && !start_ok;/drop_q <= pair \&\& (capture_enable || enable_late_q != 2'b00) \&\& !filling \&\& !start_ok;/
