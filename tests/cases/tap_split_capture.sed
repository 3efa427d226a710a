# Split tap capture stand-in

# Take the Q half of a tap answer in dpd_cdc_read.sv one cycle after the I half
/^ *\/\/ Hold the response until the next answer$/i\
    logic q_late;\
\
    always_ff @(posedge clk) begin\
        q_late <= tap_wait_q[1];\
    end\

s/^\( *\)hold_word_resp <= tap_wait_q\[1\] ? tap_rd_data : {16'd0, count_word};$/&\
\1end else if (q_late) begin\
\1    hold_word_resp[47:24] <= tap_rd_data[47:24];/
